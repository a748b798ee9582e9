# PORT SIDES
# Triangle stream west, resolve stream east, register bus, clocks and resets north, test ports south.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The stream pins gather at the middle of their edges, between the two lane rows' bus ports, so that the ingress and
# the resolve output stay compact.
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {tri_*}] -region "left:[expr {$middle - 20}]-[expr {$middle + 20}]"
set_io_pin_constraint -pin_names [port_names {res_*}] -region "right:[expr {$middle - 12}]-[expr {$middle + 12}]"
set_io_pin_constraint -pin_names [port_names {ahb_* hresetn}] -region "top:[expr {$die_width - 120}]-[expr {$die_width - 10}]"
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:*

# CLOCK AND RESET PINS
# clk enters at the middle of the north edge, above the channel where its tree starts, with rst_n beside it, since
# rst_n must reach both ends of the die. hclk enters over the register block at the east end.
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.240
set pin_width 0.024
set clock_x [expr {$m5_offset + round(($die_width / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list $pin_width $pin_depth]
set reset_x [expr {$clock_x + 20 * $m5_pitch}]
place_pin -pin_name rst_n -layer M5 -location [list $reset_x [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list $pin_width $pin_depth]
set hclk_x [expr {$m5_offset + round(($die_width - 30.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name hclk -layer M5 -location [list $hclk_x [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list $pin_width $pin_depth]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
