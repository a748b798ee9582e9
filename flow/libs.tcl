# LIBRARIES
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $lib
}

# CELLS NOT USED
# Plain flops without a scan twin, and the weakest drive strengths, which the kit's own flow bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* ICGx*DC*}
