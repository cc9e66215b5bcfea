lset ::plan_macros 3 [lindex $::plan_macros 1]
lset ::plan_macros 5 0 [expr {[lindex $::plan_macros 5 0] + 0.001}]
