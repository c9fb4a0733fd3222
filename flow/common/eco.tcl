source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Each corner reads the routed database's extraction under its own name,
# which gave sign-off's slack at both corners on the lane. The SDC measures
# the mean clock arrival when it is read, so the SPEF goes in first, and
# again after the port loads.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
source $::env(LAYER_PARASITICS_FILE)
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Master, location and nets of every instance, to find what repair and
# legalization changed.
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

proc changed {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend names $name
    }
  }
  return $names
}

# REPAIR
# Setup is repaired without new cells, by sizing and Vt swaps, although
# repair_timing may still swap commutative inputs. Hold repair may add
# buffers, and keeps setup at both corners.
remove_fillers
global_route -start_incremental
set original [snapshot $block]

# CLOCK BALANCE
# ECO_CLOCK_BALANCE names a level's script that brings the groups of its
# clock tree nearer their mean on this extraction before repair (the
# top's flow/acq_top/clock_balance.tcl). eco.mk sets it for the first
# session alone, at the slow corner, so that the fast session's hold
# repair sees the balanced tree.
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) ne ""} {
  if {$::env(CORNERS) ne "slow"} {
    error "eco: ECO_CLOCK_BALANCE is set for corners $::env(CORNERS), not slow alone"
  }
  source $::env(ECO_CLOCK_BALANCE)
  ::clock_balance::run
}

# RELEASED NETS
# Nets that the flow kept out of repair before routing may be repaired
# here: the nets of the block pins that ECO_RELEASE_PINS names, and for a
# name without a hierarchy the top-level net of that name (a port's net).
if {[info exists ::env(ECO_RELEASE_PINS)] && $::env(ECO_RELEASE_PINS) ne ""} {
  set released {}
  foreach pattern $::env(ECO_RELEASE_PINS) {
    if {[string first / $pattern] < 0} {
      set nets [get_nets -quiet $pattern]
    } else {
      set nets [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
    }
    if {![llength $nets]} {
      error "eco: ECO_RELEASE_PINS pattern $pattern matches no net"
    }
    lappend released {*}$nets
  }
  unset_dont_touch $released
  puts "eco: [llength $released] nets released for repair"
}
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose
}
# ECO_SETUP_SEQUENCE lists repair_timing's moves for setup; empty means
# the tool's full set, buffering included.
if {$::env(ECO_SETUP_SEQUENCE) eq ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set repaired [snapshot $block]
set edited [changed $original $repaired]
puts "eco: [llength $edited] instances resized or added"

# LEGALIZATION
# Only the edited cells may move. The others are locked for the placer
# and then set back, because the final report and sign-off expect them
# placed, not locked.
set free {}
foreach name $edited {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved [changed $repaired [snapshot $block]]
puts "eco: [llength $moved] instances moved by legalization"

# REROUTING
# Every net on an edited or moved cell loses its wires, so the router
# connects it afresh to the new pins.
proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set rerouted {}
foreach name [lsort -unique [concat $edited $moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted $net 1
    }
  }
}
strip_wires [dict keys $rerouted]
puts "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop early with DRT-1231 on a pin of a net that the ECO
# never touched. That net loses its wires too, and the route starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
proc route_once {} {
  detailed_route {*}$::route_args
}
for {set round 1} {1} {incr round} {
  if {![catch {tee -variable route_log route_once} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $round == 3 || ![llength $pins]} {
    error $message
  }
  set nets {}
  foreach {match pin} $pins {
    # The router prints the database's own name, escapes included; older
    # databases hold it without them.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found for $pin after DRT-1231"
    }
    lappend nets [$iterm getNet]
  }
  puts "eco: DRT-1231, rerouting [llength $nets] more nets"
  strip_wires $nets
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
