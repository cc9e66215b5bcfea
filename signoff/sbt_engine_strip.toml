include = ["signoff/sbt_engine_strip.limits.toml", "signoff/sbt_engine_strip.bumps.toml"]
design = "design.json"

# The reduced revision is read from its own folder and compared with the
# base that it was cut from. The base's die comes in by -D from its
# database (make strip_signoff), so that a new base outline needs no edit
# here; left unset, the outline goals can't be computed and fail.
[vars]
build = "build/sbt_engine_strip"
base = "build/sbt_engine"
base_height = "unset"
base_width = "unset"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# FROZEN BASE
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order"]
except = ["csr_*"]
reason = "the register port's pins are the north edge, which moves down with the ceded strip; they keep their layer, width, x and order, which pin_order and the project's pin comparison hold"

# OUTLINE AND MOVED CELLS
# The strip is 9% of the base die's height, and the width is the base's.
[[goal]]
figure = "die_height_share"
value = "die_height_um / $base_height"
max = 0.91

[[goal]]
figure = "die_width_change_um"
value = "die_width_um - $base_width"
min = -0.0005
max = 0.0005

# The base's standard cells are the reduced revision's, less those that
# the ECO added and with those that it removed.
[[goal]]
figure = "moved_share"
value = "cells_moved / (placed_cells - cells_added + cells_removed)"
max = 0.15

# HOLD FOR THE TOP
# Hold inside a top reads 4 to 6 ps worse than in the block alone, so the
# block keeps 6 ps at every corner in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sram_128x64_1r1w"
lef = "macros/sram_128x64_1r1w/sram_128x64_1r1w.lef"
lib = { typical = "macros/sram_128x64_1r1w/sram_128x64_1r1w.lib" }
model = ["macros/sram_128x64_1r1w/sram_128x64_1r1w.v"]

[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.req_level*", "u_csr_port.req_pin_level*", "u_csr_agent.ack_level*", "u_csr_agent.busy_level*"]
reason = "the register port's request level enters the core through a two-flop synchronizer, and the core's acknowledge and busy levels enter the register port domain the same way; each is a level held until the other side answers. The registered csr_req pin (req_pin_level) enters the core through a two-flop synchronizer of its own, which only the core reset flag reads"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.op_write*", "u_csr_port.op_addr*", "u_csr_port.op_wdata*"]
reason = "the operation word is loaded at the edge that raises the request level and held until the next request, and the core takes it only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_agent.read_data*"]
reason = "the core loads its read data at the edge that raises the acknowledge level and holds it until the next operation, and the register port takes it only once its synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at the reset pins of its domain's two-flop synchronizer alone, and released through it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["shift"]
reason = "the reset synchronizers are kept out of the scan chains and no reset is bypassed for test, so scan shift sees the functional structure"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops and chains are inserted at the floorplan and stitched after global placement; the RTL leaves scan_in and scan_en unread and ties scan_out low"

# PORTS BEYOND THE LOCKED BUDGETS
# The specification budgets the functional ports in func only. In shift they keep
# the same share of the 10 ns period, and the south-edge ports get half a period.
[[timing.port]]
name = ["clk", "clk_csr", "rst_n", "rst_csr_n", "test_mode", "scan_en", "scan_in", "scan_out"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "leg_*"
modes = ["shift"]
input_pct = [0, 45.1]
output_pct = [0, 45.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_pct = [0, 40.15]
output_pct = [0, 40.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
