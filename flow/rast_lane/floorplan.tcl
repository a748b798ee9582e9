source $::env(FLOW_DIR)/libs.tcl

read_verilog $::env(NETLIST)
link_design rast_lane
read_sdc $::env(SDC)
source $platform/setRC.tcl

# OUTLINE
# Core sized from the cell area after the scan swap, at the specification's 58% and 3:2.
set flop_area 0.0
set cell_area 0.0
foreach inst [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set area [get_property [get_lib_cells -of_objects $inst] area]
  set cell_area [expr {$cell_area + $area}]
}
set flops [llength [all_registers -edge_triggered -cells]]
set scan_growth [expr {$flops * (0.3645 - 0.2916)}]
set target_util [expr {[info exists ::env(TARGET_UTIL)] ? $::env(TARGET_UTIL) : 0.58}]
set core_area [expr {($cell_area + $scan_growth) / $target_util}]

set row_height 0.270
set x_grid 1.728
set y_grid 0.540
set margin_x 1.728
set margin_y 1.080
set core_width [expr {sqrt($core_area * 1.5)}]
set die_width [expr {ceil(($core_width + 2 * $margin_x) / $x_grid) * $x_grid}]
# Row 0 of the top is mirrored about x, so the bus pins of both rows land on the top's M4 tracks (48 nm from
# 12 nm) only if the die height is an odd multiple of 1.08 um. A height of 73.44 um put all 854 bus pins of the
# 1,200 MHz grade's lanes half a track off.
set die_height [expr {(2 * ceil(($core_width / 1.5 + 2 * $margin_y - $y_grid * 2) / ($y_grid * 4)) + 1) * $y_grid * 2}]
puts [format "OUTLINE cells %.1f um2, flops %d, core target %.1f um2, die %.3f x %.3f um" \
  $cell_area $flops $core_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
source $::env(FLOW_DIR)/rast_lane/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
source $::env(FLOW_DIR)/rast_lane/pdn.tcl

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUT)/rast_lane.odb
write_def $::env(OUT)/rast_lane.def
