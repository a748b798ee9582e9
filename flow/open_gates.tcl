# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no clock through an integrated clock gate whose test pin is held at 1, so every register behind
# one goes untimed in shift mode. The gate is open either way: our own analyses hold its test pin at 0 instead
# and time the clock through it as in functional mode.
proc time_through_clock_gates {} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}
