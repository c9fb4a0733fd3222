source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# One corner per session. With both loaded, the fast view would get the
# slow clock-to-output and hide hold at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner per session, got '$corner'"
}

# CONSTRAINTS
set ::timing_view 1
set ::clock_tree_built $::env(ABSTRACT_TREE_BUILT)
read_sdc $::env(ABSTRACT_SDC)
# The routed database brings its extracted parasitics; earlier stages
# estimate them from the placement.
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
