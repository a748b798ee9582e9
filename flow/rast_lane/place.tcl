source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/rast_lane.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# GLOBAL PLACEMENT
# Timing-driven placement times and buffers as it goes; with its repairs kept it left about a thousand
# inverter pairs a lane that the repair after placement did not need, so it keeps none.
global_placement -density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.64}] \
  -timing_driven -routability_driven -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# SCAN STITCH
set scan_groups [list [list clk {0 1}]]
source $::env(FLOW_DIR)/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# CHECKS
puts "CHECK SETUP BEGIN"
check_setup -verbose
puts "CHECK SETUP END"
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/rast_lane.odb
write_def $::env(OUT)/rast_lane.def
write_verilog $::env(OUT)/rast_lane.v
