# The functional ECO marks every start cell dont_touch, which also stops a
# master swap. The clock tree's buffers, which the balance may swap, are
# freed first: these swaps are the frozen placement's named exceptions.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
source flow/acq_top/clock_balance.tcl

# A swap costs the cell's nets their wires, and the frozen clock nets keep
# theirs (route_held.tcl), so the balance swaps only buffers inside a delay
# chain, with one load on each side. Routed again whole, a parent net made
# the top's leaves 19 ps late, and a leaf net took four times its
# capacitance, in the fourth run.
namespace eval ::eco_balance {}
proc ::eco_balance::sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
rename ::clock_balance::candidates ::clock_balance::all_candidates
proc ::clock_balance::candidates {inst} {
  foreach pin {A Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [::eco_balance::sinks [$iterm getNet]] != 1} {
      return {}
    }
  }
  return [all_candidates $inst]
}

# The balance's target is the mean of the frozen groups alone: with the new
# leaves in it, late new leaves drew the target after the frozen tree, and
# the balance sped up 30 frozen groups towards it. The new leaves are set by
# their delay cells below.
rename ::clock_balance::groups ::clock_balance::all_groups
proc ::clock_balance::groups {} {
  set frozen {}
  dict for {name pins} [all_groups] {
    if {![string match clkbuf_leaf_eco_* $name]} {
      dict set frozen $name $pins
    }
  }
  return $frozen
}

# NEW LEAVES
# Each new leaf is aimed at the mean arrival of its clock's registers. One
# that comes early gets delay cells of the clock tree stage's kind ahead of
# it, named like the stage's, so that the balance below sizes them with the
# rest. A clk_axi leaf is set here alone, since the balance takes clk.
namespace eval ::eco_leaves {
  variable delay_master BUFx2_ASAP7_75t_SL
  variable window 4.0
}

proc ::eco_leaves::clock_of {pin} {
  foreach clock {clk_axi clk} {
    foreach register [all_registers -clock $clock -clock_pins] {
      if {[get_full_name $register] eq [get_full_name $pin]} {
        return $clock
      }
    }
  }
  error "eco leaves: no clock reaches [get_full_name $pin]"
}

proc ::eco_leaves::clock_mean {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "clk"} {
    set axi {}
    foreach pin [all_registers -clock clk_axi -clock_pins] {
      dict set axi [get_full_name $pin] 1
    }
    set pins [lmap pin $pins {
      if {[dict exists $axi [get_full_name $pin]]} continue
      set pin
    }]
  }
  return [::clock_balance::group_mean $pins]
}

proc ::eco_leaves::sinks {leaf} {
  set net [[$leaf findITerm Y] getNet]
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

proc ::eco_leaves::add_delay {leaf index count} {
  variable delay_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set input [$leaf findITerm A]
  set parent [$input getNet]
  set name [string map {clkbuf_leaf_eco_ balance_eco_} [$leaf getName]]
  set delay [odb::dbInst_create $block $master ${name}_delay$count]
  set net [odb::dbNet_create $block ${name}_delay${count}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $parent
  [$delay findITerm Y] connect $net
  set location [$leaf getLocation]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  return $delay
}

proc ::eco_leaves::remove_delay {leaf delay} {
  set parent [[$delay findITerm A] getNet]
  set net [[$delay findITerm Y] getNet]
  set input [$leaf findITerm A]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $parent
}

set eco_leaves [lsort [lmap inst [$block getInsts] {
  if {![string match clkbuf_leaf_eco_* [$inst getName]]} continue
  set inst
}]]
foreach leaf $eco_leaves {
  set pins [::eco_leaves::sinks $leaf]
  set clock [::eco_leaves::clock_of [lindex $pins 0]]
  set target [::eco_leaves::clock_mean $clock]
  set offset [expr {[::clock_balance::group_mean $pins] - $target}]
  set count 0
  while {$offset < -$::eco_leaves::window && $count < 4} {
    set delay [::eco_leaves::add_delay $leaf [$leaf getName] $count]
    set moved [expr {[::clock_balance::group_mean $pins] - $target}]
    if {abs($moved) >= abs($offset)} {
      ::eco_leaves::remove_delay $leaf $delay
      break
    }
    incr count
    puts [format "eco leaves: %s (%s) %+6.1f -> %+6.1f ps with %d delay cells" \
      [$leaf getName] $clock $offset $moved $count]
    set offset $moved
  }
  puts [format "eco leaves: %s on %s, %d registers, %+.1f ps from the mean of %.1f ps" \
    [$leaf getName] $clock [llength $pins] $offset $target]
}
