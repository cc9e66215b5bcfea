# CLOCKS
set core_period 10000
set csr_period 10000

# MODE
# Scan shift selects the scan input of every scan flop and holds every clock
# gate open, so only the chains and the unscanned synchronizers are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, where SDC_FILE
# still names the original.
set constraint_folder [file dirname [info script]]
if {![file exists $constraint_folder/sbt_engine.sdc]} {
    set constraint_folder [file dirname $::env(SDC_FILE)]
}
source $constraint_folder/sbt_engine.sdc
