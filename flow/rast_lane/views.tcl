source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/rast_lane.odb

# TIMING VIEW CONSTRAINTS
# The view is written without the port driving cell, since the model would otherwise count the slow driver into
# every arc at every corner. The derates stay: the model writer leaves them out of its delay arcs, for the top to
# derate, but its setup and hold arcs then carry the lane's own early and late paths, as flat timing does.
# The scan enable is left free, so that one view carries the arcs of both modes; the top's case analysis then
# picks the mode.
set source [open $::env(SDC)]
set view_sdc $::env(OUT)/view_$corner.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  set command [string trim $line]
  if {![string match "set_driving_cell*" $command] && ![string match "set_case_analysis*scan_en*" $command]} {
    puts $sink $line
  }
}
close $source
close $sink
# From the clock tree on, the view carries the lane's own insertion as its clock tree path.
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $platform/setRC.tcl
if {[file exists $::env(IN)/rast_lane.spef]} {
  read_spef $::env(IN)/rast_lane.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
set name [string tolower $corner]
write_timing_model -library_name rast_lane_$name -cell_name rast_lane $::env(OUT)/rast_lane_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rast_lane.lef
}
