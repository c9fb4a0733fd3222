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

# CLOCK PORT TRANSITION
# write_timing_model makes scalar setup and hold checks and clock-tree
# latencies at the transition that the session sees at the clock port, and
# the port has no driving cell here (its delay would count into every arc).
# Left at 0 ps, the views clocked the first internal buffer about 10 ps
# early at FF, where the top's tap gives a real edge: flat timing read hold
# on capture's fft_data inputs 9 ps worse than the top did through the
# views (closing run of commit 0bbff10). A BUFx2 at FF is 11 ps slower at
# an input edge of 40 ps than at 0. The figures are an estimate of the
# edge that a BUFx12f tap gives at a partition clock pin over the broadcast
# channel; the flat clock report prints the measured edge beside them.
set clock_port_transition [dict get {slow 40 typical 30 fast 25} $corner]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne ""} {
      set_input_transition $clock_port_transition $port
    }
  }
}

# VIEWS
set design $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
