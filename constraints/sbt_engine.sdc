# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 27 [get_clocks {clk clk_csr}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_csr}]

# The flow sources this file again once the tree is built, and the clocks are
# propagated from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macros have only a typical view, so their delays take 10% each way.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */sram_128x64_1r1w}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# DRIVERS AND LOADS
set leg_inputs [get_ports {leg_valid leg_data[*]}]
set leg_outputs [get_ports leg_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $leg_inputs
set_load 10 $leg_outputs

set trig_inputs [get_ports trig_ready]
set trig_outputs [get_ports {trig_valid trig_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $trig_inputs
set_load 3 $trig_outputs

set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $csr_inputs
set_load 5 $csr_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_csr rst_n rst_csr_n test_mode scan_en scan_in[*]}]
set_load 5 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers. Loads and
# case analysis must be set before the arrival is measured.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival clk_csr]

# The functional budgets (410 and 365 ps of 909, 10 of 20 ns) keep their
# share of the period in every mode. Scan ports have no figure of their own
# and take half the period of their chain's clock.
set leg_budget [expr {$core_period * 410 / 909.0}]
set trig_budget [expr {$core_period * 365 / 909.0}]
set csr_budget [expr {$csr_period * 10000 / 20000.0}]
set core_scan_budget [expr {$core_period / 2.0}]
set csr_scan_budget [expr {$csr_period / 2.0}]

# CORE CLOCK: LEG UPDATES
set_input_delay {*}$core_outside -max $leg_budget $leg_inputs
set_input_delay {*}$core_outside -min 0 $leg_inputs
set_output_delay {*}$core_outside -max $leg_budget $leg_outputs
set_output_delay {*}$core_outside -min 0 $leg_outputs

# CORE CLOCK: TRIGGERS
# trig_ready is the one input without a flop at the pin. It drives the output
# register's load enable and the merge pop directly, in the roughly 500 ps
# that its budget leaves inside the block.
set_input_delay {*}$core_outside -max $trig_budget $trig_inputs
set_input_delay {*}$core_outside -min 0 $trig_inputs
set_output_delay {*}$core_outside -max $trig_budget $trig_outputs
set_output_delay {*}$core_outside -min 0 $trig_outputs

# CORE CLOCK: SCAN CHAINS 0 TO 14
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports [format {scan_in[%d]} $chain]]
    lappend core_scan_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# REGISTER PORT CLOCK: REGISTER PORT
set_input_delay {*}$csr_outside -max $csr_budget $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max $csr_budget $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# REGISTER PORT CLOCK: SCAN CHAIN 15
set_input_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Register port to core: the request level enters a two-flop synchronizer, and
# the held operation word is taken only once the synchronized request selects
# it. One core period, without clock latency, is less than the synchronizer's
# delay, so the word has settled when it is taken. Hold has no meaning between
# the asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]

# Core to register port: the acknowledge and busy levels enter two-flop
# synchronizers, and the held read data is taken only under the synchronized
# acknowledge. The same bound of one core period keeps the data ahead of its
# qualifier, and hold again has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]

# RESETS
# rst_n asserts asynchronously at the reset pins of the core's reset
# synchronizer, which releases it on clk. Bound the wire to one core period,
# well inside the four-cycle minimum reset, and drop removal, which the
# synchronizer makes safe.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# rst_csr_n does the same at the register port's reset synchronizer, bounded to
# one register port period.
set_max_delay -ignore_clock_latency -from [get_ports rst_csr_n] $csr_period
set_false_path -hold -from [get_ports rst_csr_n]
