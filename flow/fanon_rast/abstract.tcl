source $::env(FLOW_DIR)/libs.tcl
read_db $::env(IN)/fanon_rast.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT)/fanon_rast.lef
