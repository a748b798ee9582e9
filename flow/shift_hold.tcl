set design $::env(DESIGN)
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$design.odb
set ::clock_tree_built 1

# SHIFT MODE HOLD
# A session of its own with the shift constraints alone: the functional ones take rst_n's hold check out as an
# asynchronous input, and that exception would stay in force over the shift constraints in a shared session.
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/open_gates.tcl
time_through_clock_gates
# Constraints define the clocks anew, so they are propagated after reading.
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

repair_hold 5
detailed_placement
check_placement -verbose

report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

write_db $::env(OUT)/$design.odb
