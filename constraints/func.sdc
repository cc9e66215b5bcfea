# CLOCKS
set core_period 909
set csr_period 20000

# MODE
# Functional mode keeps scan shift off and lets every clock gate follow its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, where SDC_FILE
# still names the original.
set constraint_folder [file dirname [info script]]
if {![file exists $constraint_folder/sbt_engine.sdc]} {
    set constraint_folder [file dirname $::env(SDC_FILE)]
}
source $constraint_folder/sbt_engine.sdc
