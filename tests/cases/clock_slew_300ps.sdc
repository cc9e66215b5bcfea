source [file join [file dirname [info script]] .. .. constraints func.sdc]

# CLOCK SLEW LIMIT
set_max_transition -clock_path 300 [all_clocks]
