# LIBRARIES
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
# Stages from the clock tree on load the slow and the fast corner together, for setup and hold repair.
set corners [expr {[info exists ::env(LIB_CORNERS)] ? $::env(LIB_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}

source [file join [file dirname [info script]] kit_libs.tcl]
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach lib [kit_liberty_files $platform $lib_corner] {
    read_liberty {*}$corner_option $lib
  }
  # Extra views are named for the slow corner; each corner takes its own file where one exists.
  foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
    set corner_lib [string map [list _ss.lib _[string tolower $lib_corner].lib] $lib]
    read_liberty {*}$corner_option [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
  }
}

# CELLS NOT USED
# Plain flops without a scan twin, and the weakest drive strengths, which the kit's own flow bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* ICGx*DC*}

# HOLD REPAIR
# Hold is padded with the kit's delay buffers, one of which gives a seam bit's 30 ps at FF where BUFx2 takes
# three. Other repairs keep them barred with the other weak cells.
set hold_cells {HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::hold_cells]
}

# MODES IN ONE SESSION
# Reading a mode's constraints redefines the clocks and the port delays but adds its path exceptions to those
# already read: after the functional constraints, a shift session kept their hold false path from rst_n and
# between the clocks, and the flow never saw rst_n's shift hold into the reset synchronizer, which sign-off read
# at +10.4 ps. The exceptions from the clocks and the input ports, which are all that the constraints set, are
# taken back before another mode is read.
proc read_mode_sdc {file} {
  if {[llength [all_clocks]] > 0} {
    unset_path_exceptions -from [all_clocks]
    unset_path_exceptions -from [all_inputs]
  }
  read_sdc $file
}
