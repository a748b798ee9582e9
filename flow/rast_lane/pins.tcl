# BUS PINS
# Every vin/rin bit sits at the same height as its vout/rout twin, so lanes abut in a row.
# Pins stand two M4 tracks apart, centred on the edge.
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set m4_pitch 0.048
set m4_offset 0.012
set pin_depth 0.240
set pin_width 0.024
set m3_width 0.018

set bus_pairs {}
lappend bus_pairs [list vin_valid vout_valid]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend bus_pairs [list "vin_lane\[$bit\]" "vout_lane\[$bit\]"]
}
for {set bit 0} {$bit < 367} {incr bit} {
  lappend bus_pairs [list "vin_data\[$bit\]" "vout_data\[$bit\]"]
}
lappend bus_pairs [list rin_valid rout_valid]
for {set bit 0} {$bit < 27} {incr bit} {
  lappend bus_pairs [list "rin_data\[$bit\]" "rout_data\[$bit\]"]
}

set span [expr {2 * $m4_pitch * ([llength $bus_pairs] - 1)}]
set first_track [expr {round(($die_height / 2.0 - $span / 2.0 - $m4_offset) / $m4_pitch)}]
set track $first_track
foreach pair $bus_pairs {
  set y [expr {$m4_offset + $track * $m4_pitch}]
  place_pin -pin_name [lindex $pair 0] -layer M4 \
    -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
  place_pin -pin_name [lindex $pair 1] -layer M4 \
    -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
  incr track 2
}

# SOUTH PINS
# Clock in the middle and the rest either side, on M3, which carries no supply strap.
set m3_pitch 0.036
set m3_offset 0.009
set south_pins [list strap_row "strap_col\[0\]" "strap_col\[1\]" "strap_col\[2\]" rst_n \
  clk scan_en "scan_in\[0\]" "scan_in\[1\]" "scan_out\[0\]" "scan_out\[1\]"]
set spacing 2.7
set start_x [expr {$die_width / 2.0 - $spacing * 5}]
set index 0
# With SCAN_PINS_AT_ENDS the scan inputs stand at the west end and the scan outputs at the east end, so that the
# half-period hop from a lane's lockup latch to its east neighbour's first flop has no wire across the lane: at
# 0.833 ns that wire's 65 ps of buffers took the hop 16 ps over after the top's clock tree.
set scan_ends [info exists ::env(SCAN_PINS_AT_ENDS)]
if {$scan_ends} {
  set south_pins [lrange $south_pins 0 end-4]
  set scan_x [list "scan_in\[0\]" $spacing "scan_in\[1\]" [expr {2 * $spacing}] \
    "scan_out\[0\]" [expr {$die_width - 2 * $spacing}] "scan_out\[1\]" [expr {$die_width - $spacing}]]
  foreach {pin x} $scan_x {
    set x [expr {$m3_offset + round(($x - $m3_offset) / $m3_pitch) * $m3_pitch}]
    place_pin -pin_name $pin -layer M3 \
      -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $m3_width $pin_depth]
  }
}
foreach pin $south_pins {
  set x [expr {$start_x + $index * $spacing}]
  set x [expr {$m3_offset + round(($x - $m3_offset) / $m3_pitch) * $m3_pitch}]
  place_pin -pin_name $pin -layer M3 \
    -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $m3_width $pin_depth]
  incr index
}
