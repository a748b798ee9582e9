# HOLD BY DELAY CELLS
# Mends hold on a routed database without adding cells: on each given path, the last hold buffer (an instance
# named hold*, of a BUF cell) takes the kit's delay cell of the same flavour, HB3xp67 or else HB4xp67, the first
# with which the end meets hold_margin and keeps setup_margin in the constraints that are read. A path without a
# hold buffer, or where no delay cell meets both, is named and left. Returns the names of the cells swapped.
proc swap_hold_buffers {paths hold_margin setup_margin} {
  set swapped {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set before [get_property $endpoint slack_min]
    set buffer {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne {} && [string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
        set buffer $cell
      }
    }
    if {$buffer eq {}} {
      puts [format "HOLD SWAP %s %.1f ps: no hold buffer on the path, left" [get_full_name $endpoint] $before]
      continue
    }
    set name [get_full_name $buffer]
    set master [get_property $buffer ref_name]
    if {![regexp {_ASAP7_75t_\w+$} $master flavour]} {
      error "hold swap: $name is of an unknown cell $master"
    }
    set done 0
    foreach delay_cell {HB3xp67 HB4xp67} {
      replace_cell $name $delay_cell$flavour
      set hold [get_property $endpoint slack_min]
      set setup [get_property $endpoint slack_max]
      if {$hold >= $hold_margin && $setup >= $setup_margin} {
        puts [format "HOLD SWAP %s %s to %s: hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $endpoint] $name \
          $delay_cell$flavour $before $hold $setup]
        lappend swapped [list $name $master [get_full_name $endpoint]]
        set done 1
        break
      }
    }
    if {!$done} {
      replace_cell $name $master
      puts [format "HOLD SWAP %s %.1f ps: no delay cell meets both margins, left" [get_full_name $endpoint] $before]
    }
  }
  return $swapped
}
