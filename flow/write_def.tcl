# DEF of the placed maa, for the picture
read_db $::env(MAA_PLACED)
write_def $::env(MAA_DEF)
