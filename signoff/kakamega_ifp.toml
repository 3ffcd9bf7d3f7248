# Kakamega-IFP chip sign-off
include = "signoff/kakamega_ifp.limits.toml"
design = "design.json"

# A full chip with its pad ring and 3 mm die runs well past the default time-outs
patience = 3

[files]
synth = "build/pd/results/ihp-sg13g2/kakamega_ifp/base/1_2_yosys.v"
odb = "build/pd/results/ihp-sg13g2/kakamega_ifp/base/6_final.odb"
gds = "build/pd/results/ihp-sg13g2/kakamega_ifp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Output pads into the board's 10 pF
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_out_clk/pad", "u_pad_scan_out_*/pad", "u_pad_bist_pass/pad", "u_pad_bist_fail/pad"]
reason = "The board loads every output with 10 pF, above the 2.6 pF max_capacitance of the 30 mA pad, whose delay tables reach 30 pF."

# Crossings
# Synthesis merges the top Gray bit of each FIFO pointer with the top bit of its binary count, which is equal
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.write_gray", "u_core.u_link_rx.write_binary[3]", "u_core.u_link_rx.read_gray", "u_core.u_link_rx.read_binary[3]"]
reason = "FIFO pointers in Gray code, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.storage*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset.stage2"]
reason = "the core reset, passed to the link side as data so that the write side drops words while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["fringe", "sweep"]
reason = "asynchronous pads from the laser fringe reference and the scan mechanism"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset, asserted at once and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and rst_n drives every domain reset directly, because their flops are scan flops"

[[crossing]]
scheme = "other"
from = ["in_data", "in_tag", "in_valid"]
modes = ["shift"]
reason = "during shift every flop takes its scan input, so the link inputs that reach the capture flops are not sampled"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester before a test starts and held through it, and tied low in operation"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into four chains in the layout flow; the RTL ties scan_out low"

# Power
# Feed the grid only where the supply pads meet it: each point is the middle of a pad's strap where
# it overlaps the pad cell, read from the placed database. Move them with the pad ring.
[power]
workload = "test=workload"
# u_pad_vdd_east_0, u_pad_vdd_east_1, u_pad_vdd_north, u_pad_vdd_west_0, u_pad_vdd_west_1
sources.VDD = [["TopMetal2", 2159.000, 377.000], ["TopMetal2", 2159.000, 2608.000], ["TopMetal2", 1228.000, 2803.000], ["TopMetal2", 301.000, 370.000], ["TopMetal2", 301.000, 2260.000]]
# u_pad_vss_east_0, u_pad_vss_east_1, u_pad_vss_north, u_pad_vss_west_0, u_pad_vss_west_1
sources.VSS = [["TopMetal2", 2149.500, 466.000], ["TopMetal2", 2149.500, 2705.000], ["TopMetal1", 1473.000, 2793.500], ["TopMetal2", 310.500, 460.000], ["TopMetal2", 310.500, 2350.000]]

# Board drivers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
