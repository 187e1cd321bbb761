include = "signoff/maa.limits.toml"
design = "design.json"
patience = 4

# The layout signed off is the one after the closure ECO's trim stage (variant trim); -D variant=base judges the
# flow's own, and -D variant=eco the closure ECO's first stage.
[vars]
variant = "trim"

[files]
synth = "build/flow/results/ihp-sg13g2/maa/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/maa/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/maa/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted at the floorplan and placement steps; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps between the hclk and core_clk registers, open while the launching clock is low"

[power]
mode = "func"

# register map bits that no register uses
[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map holds these bits; unused bits read as 0 (interface, register map)"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 26 bits, and a sequential transfer is served like a non-sequential one, so only htrans[1] marks a transfer"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "core reset, asserted asynchronously and released through two core_clk flops, and through two hclk flops to the bus side's core-ready flag"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous pin, two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req"]
reason = "four-phase bus request, two core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bus_ack"]
reason = "four-phase core acknowledge, two hclk flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_wdata", "u_ahb.bus_addr", "u_ahb.bus_write"]
reason = "loaded with the rise of the bus request and held until the acknowledge is seen; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "loaded with the rise of the acknowledge and held until the next request; the bus side takes them on the synchronized acknowledge"
