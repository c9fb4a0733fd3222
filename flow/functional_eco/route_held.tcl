source flow/functional_eco/hold_wires.tcl

# HELD NETS
# apply.tcl holds the untouched start nets with FIXED paths, so that the
# detailed router routes around them. Released freely, the router rerouted
# the frozen clock net clknet_1_0_0_clk_regs and the one-load net net2752
# in the fourth run, which made the top's leaves 19 ps late and the net's
# slew 0.708 ns.

# Violations that a held net takes part in release that net. Where no held
# net is named, the held nets whose pins span the violation are released.
# The route then runs again.
proc markers {report block} {
  if {![file exists $report]} {
    error "route_held: no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set number {(-?[0-9.]+)}
  set pattern "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)"
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set starts [lmap entry [regexp -all -inline -indices -line {^violation type:} $text] {lindex $entry 0}]
  if {![llength $starts]} {
    if {[string trim $text] ne ""} {
      error "route_held: $report names no violation type"
    }
    return {}
  }
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set entry [string range $text $start [expr {$end - 1}]]
    if {![regexp $pattern $entry match x1 y1 x2 y2]} {
      error "route_held: a violation in $report has no box"
    }
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    lappend found [list $names $box]
  }
  return $found
}

proc release_marked {block report} {
  set found [markers $report $block]
  if {![llength $found]} {
    return [list 0 0]
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [hold_type $net] ne "FIXED"} continue
    dict set held [string map {\\ {}} [$net getName]] $net
  }
  set release {}
  foreach marker $found {
    lassign $marker names box
    set named [lmap name $names {
      set name [string map {\\ {}} $name]
      if {![dict exists $held $name]} continue
      set name
    }]
    if {![llength $named]} {
      lassign $box x1 y1 x2 y2
      dict for {name net} $held {
        set span [$net getTermBBox]
        if {[$span xMin] <= $x2 && [$span xMax] >= $x1 && [$span yMin] <= $y2 && [$span yMax] >= $y1} {
          lappend named $name
        }
      }
    }
    foreach name $named {
      dict set release $name 1
    }
  }
  foreach name [dict keys $release] {
    hold_wire [dict get $held $name] ROUTED
  }
  return [list [llength $found] [dict size $release]]
}

proc hold_type {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  set type [$decoder getWireType]
  rename $decoder ""
  return $type
}
