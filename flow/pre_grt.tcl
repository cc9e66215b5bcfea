# GLOBAL ROUTE LAYER ADJUSTMENTS
# Most of the detailed router's markers lie on M2 and M3, where the cells'
# pins are reached (t6's first pass: 13,176 on M2 and 5,632 on M3 of
# 22,695), while the global router's usage of M4 to M7 stayed under 19%.
# The global router alone therefore takes more capacity off M2 and M3 than
# the 0.25 of fastroute.tcl, which the placer keeps reading: on t6's tree
# stage database this took the first pass to 18,810 markers and the second
# from 3,526 markers in 33.0 min to 2,366 in 28.0 min, with no overflow
# (run g1).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
