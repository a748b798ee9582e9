set design $::env(DESIGN)
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/$design.odb
read_mode_sdc $::env(SDC)
source $platform/setRC.tcl

# CLOCK TREE
# The tree is priced on M5, where its trunks run, and bounded in skew so that it does not trade skew for
# slack; the lane budget is 350 ps of insertion and 80 ps of skew, aimed at 250 and 50, and the whole
# hierarchy's 595 and 100.
# CLOCK_VT picks the buffers' flavour (LVT unless given).
set clock_vt [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : "L"}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_vt \
  -buf_list [lmap size {4 6 12} {string cat BUFx${size}f_ASAP7_75t_ $clock_vt}] -max_skew $::env(MAX_SKEW)
set_propagated_clock [all_clocks]

if {[info exists ::env(SCAN_CHAINS)]} {
  set restitch_chains $::env(SCAN_CHAINS)
  source $::env(FLOW_DIR)/scan_restitch.tcl
}

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# CTS_HOLD_MARGIN sets the hold margin of this stage (5 ps unless given).
set cts_hold_margin [expr {[info exists ::env(CTS_HOLD_MARGIN)] ? $::env(CTS_HOLD_MARGIN) : 5}]
repair_timing -setup -setup_margin 5
repair_hold $cts_hold_margin

# SHIFT MODE HOLD
# Shift mode moves every chain through SI at 5 ns; only its hold needs repair, at both corners.
read_mode_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_hold $cts_hold_margin
read_mode_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 5

detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"

# REPORTS
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $corners {
  puts "CORNER $corner"
  report_checks -path_delay min_max -corner $corner -format summary
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/$design.odb
write_def $::env(OUT)/$design.def
