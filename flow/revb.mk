# Revision B: the ECO on the routed revision A database, and the hand-off views
