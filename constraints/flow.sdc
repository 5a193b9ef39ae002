# LAYOUT STEPS
source constraints/func.sdc

# Placement and repair see test_mode and scan_en as timed inputs, so that the scan_en tree is built and the
# shift paths get hold repair. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
