# WIRE PARASITICS BEFORE ROUTING
# The platform's layer and via values stand. Its clock wire estimate of
# 51 ohm/um is about M2's, while the tree's wires run on M4 and above
# (MIN_CLK_ROUTING_LAYER), so the clock estimate takes the layer that the
# global router gives most of the clock wire (see the routed pass record).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
