include = ["signoff/sbt_engine.limits.toml", "signoff/sbt_engine.bumps.toml"]
design = "design.json"

[files]
synth = "build/sbt_engine/1_2_yosys.v"
odb = "build/sbt_engine/6_final.odb"
gds = "build/sbt_engine/6_final.gds"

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

# EXTRA BENCH RUNS
# The runs that name +verilator+rand+reset+2 start every flop and SRAM word at
# random, each from its own Verilator seed.
[[extra_bench]]
top = "sbt_engine_tb"
files = ["tb/sbt_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=random_resets +start=both +seed=31 +verilator+rand+reset+2 +verilator+seed+31",
  "+test=random_resets +start=core +seed=32 +verilator+rand+reset+2 +verilator+seed+32",
  "+test=random_resets +start=csr +seed=33 +verilator+rand+reset+2 +verilator+seed+33",
  "+test=core_reset_sweep +kind=table +seed=34 +verilator+rand+reset+2 +verilator+seed+34",
  "+test=core_reset_sweep +kind=read +seed=35 +verilator+rand+reset+2 +verilator+seed+35",
  "+test=core_reset_sweep +kind=control +seed=36 +verilator+rand+reset+2 +verilator+seed+36",
  "+test=core_reset_sweep +kind=status +seed=37 +verilator+rand+reset+2 +verilator+seed+37",
  "+test=csr_reset_sweep +kind=write +seed=38 +verilator+rand+reset+2 +verilator+seed+38",
  "+test=csr_reset_sweep +kind=read +seed=39 +verilator+rand+reset+2 +verilator+seed+39",
  "+test=table_operations +seed=40",
  "+test=reset_window +kind=control +seed=41 +verilator+rand+reset+2 +verilator+seed+41",
  "+test=reset_window +kind=status +seed=42 +verilator+rand+reset+2 +verilator+seed+42",
  "+test=unmapped_writes +seed=43 +verilator+rand+reset+2 +verilator+seed+43",
  "+test=held_write +kind=control +seed=44 +verilator+rand+reset+2 +verilator+seed+44",
  "+test=held_write +kind=status +seed=45 +verilator+rand+reset+2 +verilator+seed+45",
  "+test=late_port_reset +kind=control +seed=46 +verilator+rand+reset+2 +verilator+seed+46",
  "+test=late_port_reset +kind=status +seed=47 +verilator+rand+reset+2 +verilator+seed+47",
  "+test=held_acknowledge +kind=control +seed=48 +verilator+rand+reset+2 +verilator+seed+48",
  "+test=held_acknowledge +kind=status +seed=49 +verilator+rand+reset+2 +verilator+seed+49",
]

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
