source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_max_delay 500 -to [get_pins u_front/leg_q_reg/D]
