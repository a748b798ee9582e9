# Power and drop are judged at the typical corner, as sign-off does.
set ::env(LIB_CORNER) TT
unset -nocomplain ::env(LIB_CORNERS)
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/fanon_rast.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out
file delete $out/ir_placed.tsv

# SUPPLY PINS
# Cells added after the floorplan (scan flops, repair buffers) get their supply pins joined only at routing, and
# the solver leaves out the current of a cell whose pins are on no net (PSM-9092).
global_connect

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the solver stops without one (PSM-0021). Both take M7's 0.401 ohm
# a square, as in sign-off's IR check. set_layer_rc takes the value per um of the layer's 0.04 um minimum width.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# PARASITICS
if {[file exists $::env(IN)/fanon_rast.spef]} {
  read_spef $::env(IN)/fanon_rast.spef
} else {
  estimate_parasitics -placement
}

# MACRO POWER
# The lane's Liberty view has no power, so each lane draws the power of the lane's own sign-off run, which the
# solver spreads over the lane's M6 pins. MACRO_MW adds power to every copy of other macros, as sign-off's
# power.macro_mw does.
set report [open $::env(LANE_REPORT)]
set text [read $report]
close $report
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> lane_mw]} {
  error "no power_mw figure in $::env(LANE_REPORT)"
}
set extra_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : ""}]
dict set extra_mw rast_lane $lane_mw
set fixed_mw 0.0
set extra_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $extra_mw $master]} {
    lappend extra_insts [$inst getName] [dict get $extra_mw $master]
    set fixed_mw [expr {$fixed_mw + [dict get $extra_mw $master]}]
  }
}
foreach master [dict keys $extra_mw] {
  if {[llength [get_cells -quiet -filter "ref_name == $master" *]] == 0} {
    error "no instance of $master for its [dict get $extra_mw $master] mW"
  }
}

# ACTIVITY
# Every data pin of the top switches at one activity, set so that the whole top with its macros draws TARGET_MW.
# Power is linear in the activity, so two trials give it. The default is the 1.06 GHz top's 288.4 mW scaled to
# 1,200 MHz.
set target_mw [expr {[info exists ::env(TARGET_MW)] ? $::env(TARGET_MW) : 326.5}]
proc cells_mw {activity} {
  set_power_activity -global -activity $activity
  set_power_activity -input -activity $activity
  expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}
}
set cells_target [expr {$target_mw - $fixed_mw}]
set low_mw [cells_mw 0.05]
set high_mw [cells_mw 0.5]
set activity [expr {0.05 + 0.45 * ($cells_target - $low_mw) / ($high_mw - $low_mw)}]
if {$activity <= 0} {
  error [format "TARGET_MW %g is below the top's power with the data still: %.1f mW of cells, %.1f mW of macros" \
    $target_mw [cells_mw 0] $fixed_mw]
}
set cells_used [cells_mw $activity]
if {abs($cells_used - $cells_target) > 0.001 * $cells_target} {
  error [format "activity %.4f gives %.2f mW of cells, not %.2f" $activity $cells_used $cells_target]
}
puts [format "ACTIVITY %.4f: cells %.2f mW, macros' own %.2f mW, target %g mW" $activity $cells_used $fixed_mw $target_mw]
report_power

# Macro power for the solver
foreach {name mw} $extra_insts {
  set liberty_w [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst $name -power [expr {$liberty_w + $mw * 1e-3}]
}

# SOURCES
# The solver takes a point outside the grid without a word and reports a drop for the rest, so every point must
# lie on an M9 wire of its own rail.
set supply 0.7
proc check_sources {path rail volts} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    set fields [lmap field [split $line ,] {string trim $field}]
    if {[llength $fields] != 4 || [lsearch -not [lmap field $fields {string is double -strict $field}] 1] >= 0} {
      error "$path: cannot read '$line'"
    }
    lassign $fields x y size point_volts
    if {abs($point_volts - $volts) > 1e-6} {
      error "$path: $point_volts V at ($x, $y), not the $volts V of $rail"
    }
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set under 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set under 1
        break
      }
    }
    if {!$under} {
      error "$path: ($x, $y) lies on no M9 wire of $rail"
    }
  }
  puts "$rail: [llength $lines] sources on its M9 wires"
}

# ANALYSIS
# The report gives the drop to three digits, so the worst drop and its place are taken from the voltage file.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set used_mw [expr {$cells_used + $fixed_mw}]
set rows [list [join {rail worst_drop_mv worst_drop_pct worst_at average_drop_mv power_mw activity} \t]]
foreach rail {VDD VSS} {
  set rail_volts [expr {$rail eq "VDD" ? $supply : 0}]
  set sources $::env(SOURCES)/$rail.vsrc
  check_sources $sources $rail $rail_volts
  with_output_to_variable text {
    analyze_power_grid -net $rail -vsrc $sources -voltage_file $out/$rail.voltage.csv
  }
  puts $text
  if {[regexp {PSM-9092} $text]} {
    error "$rail: cells with power draw no current"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> power_w] || ![regexp {Average IR drop\s*:\s*(\S+) V} $text -> average_v]} {
    error "$rail: no power or average drop in the analysis report"
  }
  if {abs($power_w * 1e3 - $used_mw) > 0.01 * $used_mw} {
    error [format "$rail: the analysis drew %.1f mW, not the %.2f mW set" [expr {$power_w * 1e3}] $used_mw]
  }

  set handle [open $out/$rail.voltage.csv]
  gets $handle
  set worst_v -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($rail_volts - $volts)}]
    if {$drop > $worst_v} {
      set worst_v $drop
      set worst_at [format "%s (%.3f, %.3f)" [string map {\\ {}} $inst] $x $y]
    }
  }
  close $handle
  if {$worst_v < 0} {
    error "$rail: no pin in $out/$rail.voltage.csv"
  }

  set row [format "%s\t%.2f\t%.3f\t%s\t%.2f\t%.2f\t%.4f" $rail [expr {$worst_v * 1e3}] \
    [expr {100 * $worst_v / $supply}] $worst_at [expr {$average_v * 1e3}] $used_mw $activity]
  lappend rows $row
  puts "IR $row"
}

set table [open $out/ir_placed.tsv w]
puts $table [join $rows \n]
close $table
