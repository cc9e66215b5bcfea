source [file join [file dirname [info script]] .. .. constraints func.sdc]

# CLOCK SLEW LIMIT
# One picosecond is below any cell's output slew, so every clock pin is over.
set_max_transition -clock_path 1 [all_clocks]
