set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# LIBRARIES
# The first library sets the units. Flops stay LVT by the list below, and the other flavors serve late paths.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# Flops are swapped for SDFH scan flops in layout, so only flops with such a twin may be chosen, and only in LVT,
# on which the port budgets rest. Clock gates come from the RTL alone. The rest is the kit's usual list.
set_dont_use $::env(BASE_DONT_USE)
if {[info exists ::env(DONT_USE)]} {
    set_dont_use $::env(DONT_USE)
}

# DESIGN
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
# The grade of a level is chosen by a define of its design description (DEFINES, NAME=VALUE words).
set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $design {*}$boxes {*}$defines {*}$::env(SOURCES)

# Registers keep their names and polarity, so that the RTL check of sign-off and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, as sign-off times them after the tree, so synthesis
# must not add an estimated tree depth at the ports.
set_propagated_clock [all_clocks]

# SYNTHESIS
synthesize -effort [expr {[info exists ::env(EFFORT)] ? $::env(EFFORT) : "high"}] -stages $out/stages

# RESULTS
write_netlist $out/$design.mapped.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/checks.txt
