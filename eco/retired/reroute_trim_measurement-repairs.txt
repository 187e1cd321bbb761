# Nets that revision A's trim stage routed again in the layout of the RTL of commit 557ae52 (run measurement-repairs),
# one name a line. Kept outside the build, since the layout of a later RTL has other net names. As
# flow/reroute_trim.txt (MAA_REROUTE_NETS of flow/eco_trim.tcl) it ran in the trim stage of make closure at commit
# be109d1, whose database revision A signed off at commit fe37392.
#
# net32938: sign-off's DRC of run measurement-repairs' trim database flagged M2.b (Metal2 space or notch, 0.21 um) at
# (2051.40, 841.26) um. The detailed router had left 5 nm jogs in the net's Metal2 at the A2 pin of _272660_
# (sg13g2_a221oi_1), and the corners of the jogs stand 0.2099 um apart; the router's own check passed them (0 markers
# after detailed routing). The jogs come from the flow's detailed routing, not from an ECO.
net32938
