# The functional SDC holds scan_en and test_mode by case analysis, and the
# resizer leaves constant nets alone. Both fan out to every scan flop or
# clock gate, so the case analysis is lifted for this step and their buffer
# trees are built with the rest of the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
