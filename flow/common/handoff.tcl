source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# One corner per session. With several loaded, the fast view gets the slow
# clock-to-output and the generated clock's slow latency.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff: one corner per session, got '$corner'"
}

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean clock arrival when it is read, so the mode
# files get the extraction first. The timing views read it afterwards, as
# the partitions' abstracts do.
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
if {$view eq "timing"} {
  # The chip's tree drives clk, and write_timing_model adds a driving
  # cell's delay to every arc. The top's constraints drive every input,
  # so the clock port is taken out of set_driving_cell while they are read.
  set ::timing_view 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_name $port] ne "clk"} {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  read_sdc $::env(HANDOFF_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
}
set_propagated_clock [all_clocks]

# MODE CONSTRAINTS
# write_sdc resolves the sourced files and the reference register of every
# port budget, so the file reads without the project's constraint library.
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $out/$design.$::env(HANDOFF_MODE).sdc
  exit
}

# TIMING VIEW
set tag $::env(HANDOFF_TAG)
set_clock_latency -source 0 [all_clocks]
# The clock port's edge is the one that the partitions' timing views are
# written with (flow/common/abstract.tcl, clock port transition), since the
# views' checks and latencies are scalar at that edge.
set clock_port_transition [dict get {slow 40 typical 30 fast 25} $corner]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne ""} {
      set_input_transition $clock_port_transition $port
    }
  }
}
write_timing_model -library_name ${design}_$tag -cell_name $design $out/${design}_$tag.lib

# ABSTRACT AND NETLISTS
# The netlist without supply pins leaves out the physical-only cells, as
# the flow's final netlist does. The one with supply pins keeps every cell,
# taps, decaps and fill included, as LVS reads the layout.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v
}
