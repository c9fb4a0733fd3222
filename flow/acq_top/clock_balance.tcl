# CLOCK BALANCE ON THE ROUTED TREE
# Sourced by the top's ECO (flow/common/eco.tcl) in its slow sessions,
# after the routed database's extraction is read and before repair.
#
# The clock tree stage balances the top's leaves and gated branches on
# placement estimates, each to within 12 ps of the mean of the top's clk
# registers. Routing moves them by up to 10 ps either way, and not the same
# way for all: in the release 1.1 build (commit 1dfcaf4) the routed leaves
# of the top strip spread from 11 ps before to 12 ps after that mean at SS
# (leaf_0 had been 4.7 ps after it at the estimate, leaf_18 4.4 ps before),
# and the clk path skew at SS was 103.2 ps, from capture's late reader
# registers into the reply registers on the reply gate's earliest branch,
# 6 ps before the mean. The next pairs ran from the top's latest leaves
# (leaf_0 and leaf_6, which clock cap_pass and partition_rst_n) into the
# partitions' earliest registers.
#
# Here each group of the top's clk registers, the registers on one leaf or
# branch buffer, is brought nearer the mean by swapping the master of a
# cell that serves that group alone: its leaf or branch buffer, among the
# strong buffers, or one of the delay cells that the clock tree stage put
# ahead of that buffer, among the delay cells. A swap keeps every net and
# its extracted wires, so the figures that choose it are those of the
# routed tree; the ECO then legalizes the swapped cells and reroutes their
# nets, and its later sessions time the result on the new extraction.
# Shared cells (the top tree's chain, the tree builder's upper levels, the
# clock gates and the partition taps) are left as they are.

namespace eval ::clock_balance {
  # A group more than this far from the mean is balanced.
  variable window 3.0
  # Leaf and branch buffers keep a strong drive: the smallest here drives
  # 37 registers at the top's 290 ps slew limit with room to spare. The
  # RVT cells serve the early groups: every LVT swap made a BUFx24 leaf
  # earlier, not later.
  variable buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  # The clock tree stage's delay cells (flow/acq_top/post_cts.tcl).
  variable delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  # How much later capture's pin is aimed than the lanes' pins, in ps at
  # SS (the reason is in run below).
  variable capture_offset 29.0
}

# Clock arrival of a pin midway between its early and late rise, in ps, as
# the clock report and the stage's estimates count sinks.
proc ::clock_balance::arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc ::clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::clock_balance::group_mean {pins} {
  return [mean [lmap pin $pins {arrival $pin}]]
}

# The top's clk register clock pins grouped by the buffer that drives them.
# clk_axi's registers, the divider's enable register on its own tap and the
# registers below the clock gates' outputs without a branch buffer are
# left out.
proc ::clock_balance::groups {} {
  set groups {}
  set axi {}
  foreach pin [all_registers -clock clk_axi -clock_pins] {
    dict set axi [get_full_name $pin] 1
  }
  if {![dict size $axi]} {
    error "clock balance: no clk_axi registers found"
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $axi [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set name [$buffer getName]
    if {![string match clkbuf_leaf_* $name] && ![string match *_branch_* $name]} continue
    dict lappend groups $name $pin
  }
  return $groups
}

# The cells that serve one group alone: its buffer and the chain of the
# stage's delay cells straight ahead of it.
proc ::clock_balance::own_cells {buffer} {
  set cells [list $buffer]
  set inst $buffer
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match balance_*_delay* [$inst getName]]} break
    lappend cells $inst
  }
  return $cells
}

proc ::clock_balance::candidates {inst} {
  variable buffer_cells
  variable delay_cells
  set master [[$inst getMaster] getName]
  if {$master in $buffer_cells} {
    return $buffer_cells
  }
  if {$master in $delay_cells} {
    return $delay_cells
  }
  return {}
}

# The cells on the path into PIN that serve it alone, from the buffer that
# drives it up to the first net with other loads.
proc ::clock_balance::pin_cells {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# Tries every candidate master on each of CELLS and keeps the one swap that
# brings MEASURE nearest TARGET, if it gains more than 0.5 ps. Returns the
# line that says what was done, empty when nothing was.
proc ::clock_balance::improve {cells measure target} {
  set db [ord::get_db]
  set offset [expr {[{*}$measure] - $target}]
  set best_offset $offset
  set best {}
  foreach inst $cells {
    set original [[$inst getMaster] getName]
    foreach cell [candidates $inst] {
      if {$cell eq $original} continue
      $inst swapMaster [$db findMaster $cell]
      set moved [expr {[{*}$measure] - $target}]
      if {abs($moved) < abs($best_offset) - 0.5} {
        set best_offset $moved
        set best [list $inst $cell]
      }
    }
    $inst swapMaster [$db findMaster $original]
  }
  if {![llength $best]} {
    return ""
  }
  lassign $best inst cell
  set original [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $cell]
  return [format "%+6.1f -> %+6.1f ps, %s %s -> %s" $offset $best_offset [$inst getName] $original $cell]
}

proc ::clock_balance::pin_arrival {pin} {
  return [arrival [get_pins $pin]]
}

proc ::clock_balance::lane_pin_mean {} {
  return [mean [lmap pin [get_pins u_lane*/clk] {arrival $pin}]]
}

# Balance every group, three passes, since a swap changes its parent's load
# and so its neighbours. Returns the number of swaps kept.
proc ::clock_balance::run {} {
  variable window
  set block [ord::get_db_block]
  set groups [groups]
  if {![dict size $groups]} {
    error "clock balance: no clk register groups found"
  }
  # The target stays the mean measured before any swap, with which the
  # lanes' registers were balanced, since speeding the late groups alone
  # would draw the mean down.
  set all {}
  dict for {name pins} $groups {
    lappend all {*}$pins
  }
  set target [group_mean $all]
  set swaps 0
  foreach pass {1 2 3} {
    set worst 0.0
    dict for {name pins} $groups {
      set offset [expr {[group_mean $pins] - $target}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts [format "clock balance: pass %d, %d groups, target %.1f ps, mean %.1f ps, worst group %+.1f ps" \
      $pass [dict size $groups] $target [group_mean $all] $worst]
    dict for {name pins} $groups {
      set offset [expr {[group_mean $pins] - $target}]
      if {abs($offset) <= $window} continue
      set done [improve [own_cells [$block findInst $name]] [list [namespace current]::group_mean $pins] $target]
      if {$done ne ""} {
        incr swaps
        puts [format "clock balance: pass %d %-40s %s" $pass $name $done]
      } else {
        puts [format "clock balance: pass %d %-40s %+6.1f ps, no swap brings it nearer" $pass $name $offset]
      }
    }
  }

  # CAPTURE'S PIN
  # The clock tree stage aimed capture's pin 33 ps after the lanes', to put
  # capture's registers with theirs. Routed, the pin came 35.4 ps after
  # the lanes' pins at SS in the release 1.1 build, and capture's registers
  # 6.4 ps after the lanes' (386.6 against 380.2 ps, flat clock report),
  # which set capture's latest registers, the reader's, against the lanes'
  # and the top's earliest in every pair over 97 ps. Capture's registers
  # sit 29.0 ps nearer their pin than the lanes' do to theirs (202.8 against
  # 231.8 ps at SS in that build), so the pin is aimed 29.0 ps after the
  # lanes' pins, through the cells that serve capture's branch alone.
  variable capture_offset
  set capture_cells [pin_cells [get_pins u_capture/clk]]
  if {![llength $capture_cells]} {
    error "clock balance: no cell serves u_capture/clk alone"
  }
  set pin_target [expr {[lane_pin_mean] + $capture_offset}]
  for {set round 1} {$round <= 4} {incr round} {
    set offset [expr {[pin_arrival u_capture/clk] - $pin_target}]
    if {abs($offset) <= 2.0} break
    set done [improve $capture_cells [list [namespace current]::pin_arrival u_capture/clk] $pin_target]
    if {$done eq ""} {
      puts [format "clock balance: u_capture/clk %+6.1f ps from its aim, no swap brings it nearer" $offset]
      break
    }
    incr swaps
    puts "clock balance: u_capture/clk $done"
  }
  puts [format "clock balance: u_capture/clk at %.1f ps, lanes' pins at %.1f ps (aim %.1f ps after them)" \
    [pin_arrival u_capture/clk] [lane_pin_mean] $capture_offset]
  set offsets [lmap {name pins} $groups {expr {[group_mean $pins] - $target}}]
  puts [format "clock balance: %d swaps, target %.1f ps, mean %.1f ps, groups from %+.1f to %+.1f ps" \
    $swaps $target [group_mean $all] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return $swaps
}
