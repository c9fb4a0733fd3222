set block [ord::get_db_block]
set tap_cell BUFx12f_ASAP7_75t_L
# Delay cells, slowest first. The partitions' trees are built of LVT and
# SLVT buffers, whose delay falls less from SS to FF than RVT's (BUFx2 at
# FF: 0.53 of its SS delay in RVT, 0.60 in SLVT), so the top's chains of
# RVT BUFx2 left the top's registers 20 ps before the lanes' and 38 ps
# before capture's at FF where the chains met them at SS (release build of
# 3f85227). The faster cells serve where the first one would overshoot.
set ::delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
source /opt/signoff/sdc.tcl

proc box_microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TOP TREE ROOTS
# The port net drives only the roots of the tree just built. They are
# noted before the trunk and the divider tap join the net.
set clock_net [$block findNet clk]
set top_roots [get_pins [lmap iterm [$clock_net getITerms] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]]
puts "cts: top tree roots [lmap pin $top_roots {get_full_name $pin}]"

# PARTITIONS
# Their clock pins were taken off the port net before the tree was built.
set lanes {}
set capture ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    acq_lane { lappend lanes [concat [box_microns [$inst getBBox]] [list $inst]] }
    acq_capture { set capture $inst }
    default { continue }
  }
  [$inst findITerm clk] connect $clock_net
}
estimate_parasitics -placement
set lanes [lsort -real -index 0 $lanes]
set west_pair [lsort -real -index 1 [lrange $lanes 0 1]]
set east_pair [lsort -real -index 1 [lrange $lanes 2 3]]

# TRUNK GEOMETRY
# The trunk comes down the channel between the lane columns and meets the
# broadcast channel between the two lane rows.
set trunk_x [expr {([lindex $west_pair 0 2] + [lindex $east_pair 0 0]) / 2.0}]
set channel_y [expr {([lindex $west_pair 0 3] + [lindex $west_pair 1 1]) / 2.0}]

# LANE TAPS
# Mirrored lanes put the two clock pins of a column at the same x, facing
# each other across the broadcast channel, so one tap buffer between them
# drives both. insert_buffer numbers the names it is given, so the
# buffers are kept by the instance it returns.
set buffers {}
foreach column {west east} pair [list $west_pair $east_pair] {
  set south [lindex $pair 0 4]
  set north [lindex $pair 1 4]
  lassign [pin_location [$north findITerm clk]] pin_x
  dict set buffers $column [insert_buffer -buffer_cell $tap_cell -net clk \
    -load_pins [get_pins [list [$south getName]/clk [$north getName]/clk]] \
    -location [list $pin_x $channel_y] -buffer_name clock_tap_$column -net_name clock_lanes_$column]
}

# CAPTURE BRANCH
# Capture's pin is twice as far from the junction as the lane taps. A tap
# halfway along the broadcast channel that drove the rest of the wire and
# the pin gave the pin a 90 ps edge at SS and FF, against 22 to 31 ps at
# the lane pins and the 40 and 25 ps that the timing views assume (release
# build of 3f85227). The tap now stands beside the pin and drives only it,
# and the halfway buffer repeats the wire to it.
lassign [pin_location [$capture findITerm clk]] pin_x pin_y
set capture_pin_tap [insert_buffer -buffer_cell $tap_cell -net clk \
  -load_pins [get_pins [$capture getName]/clk] -location [list [expr {$pin_x + 1.5}] $pin_y] \
  -buffer_name clock_tap_capture_pin -net_name clock_capture_pin]
dict set buffers capture [insert_buffer -buffer_cell $tap_cell -net clk \
  -load_pins [get_pins [get_full_name $capture_pin_tap]/A] \
  -location [list [expr {($pin_x + $trunk_x) / 2.0}] $channel_y] \
  -buffer_name clock_tap_capture -net_name clock_capture]

# JUNCTION
set tap_inputs {}
foreach tap [dict values $buffers] {
  lappend tap_inputs [get_pins [get_full_name $tap]/A]
}
dict set buffers junction [insert_buffer -buffer_cell $tap_cell -net clk -load_pins $tap_inputs \
  -location [list $trunk_x $channel_y] -buffer_name clock_junction -net_name clock_trunk]

# DIVIDER TAP
# The divider's clock gate leaves the top strip's tree for a tap of its own
# from the port, so that it is clocked early and clk_axi, which takes about
# 170 ps more, reaches its registers with the clk registers.
set divider [lindex [get_cells -hierarchical *u_bypass] 0]
set divider_inst [$block findInst [get_full_name $divider]]
set divider_clock [$divider_inst findITerm CLK]
$divider_clock disconnect
$divider_clock connect $clock_net
lassign [pin_location $divider_clock] pin_x pin_y
dict set buffers divider [insert_buffer -buffer_cell $tap_cell -net clk \
  -load_pins [get_pins [get_full_name $divider]/CLK] -location [list $pin_x $pin_y] \
  -buffer_name clock_tap_divider -net_name clock_divider]

# DIVIDER ENABLE
# The register that launches the divider's gate enable joins the gate on
# its tap, so that the gate and its enable share a clock.
set divider_net [$divider_clock getNet]
set nets [list [[$divider_inst findITerm ENA] getNet]]
set enable_registers 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: [$net getName] into the divider's enable has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $divider_net
    puts "cts: [$inst getName] clocked from [$divider_net getName]"
    incr enable_registers
  } elseif {[string match INV* $master] || [string match BUF* $master]} {
    lappend nets [[$inst findITerm A] getNet]
  } else {
    error "cts: the divider's enable passes $master [$inst getName]"
  }
}
if {!$enable_registers} {
  error "cts: no register found behind the divider's enable"
}

# CLOCK ROOT
# On its own the port's driver would carry the trunk and every tap, and
# the junction would see about 200 ps of slew. A strong buffer at the pin
# drives them instead.
set port_box [[$block findBTerm clk] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 1.0}]
dict set buffers root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk \
  -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]

dict set buffers capture_pin $capture_pin_tap
dict for {role buffer} $buffers {
  set inst [$block findInst [get_full_name $buffer]]
  lassign [pin_location [$inst findITerm Y]] x y
  puts [format "cts: %-8s %-22s at %7.2f %7.2f" $role [$inst getName] $x $y]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# With two corners loaded, a generated clock's latency mixes them, so
# clk_axi is removed while the tree is balanced and its registers are
# measured through clk. Sinks count as the port budgets count them, midway
# between early and late, at the slow corner. Partition clock pins count by
# their late arrival.
set ::axi_sinks [lmap pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_axi]] {
  get_full_name $pin
}]
delete_generated_clock [get_clocks clk_axi]

proc sink_times {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean over the top's clk sinks (domain top) or the clk_axi sinks (axi),
# leaving out the sinks in skip.
proc sink_mean {domain {skip {}}} {
  set values {}
  dict for {name time} [sink_times] {
    if {($name in $::axi_sinks) == ($domain eq "axi") && $name ni $skip} {
      lappend values $time
    }
  }
  return [mean $values]
}

# Mean over partition clock pins, midway at the slow corner as for the sinks.
proc pin_mean {pins} {
  sta::worst_slack_cmd max
  return [mean [lmap pin $pins {
    expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}
  }]]
}

# The net that feeds the buffer driving NET, or NULL at a root or a gate.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Clock pins below GATE, found by walking the tree down from its output.
# The tree builder's dummy loads are buffers with an open output.
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# GATED BRANCHES
# Each clock gate below clk, the divider aside, drives its registers through
# one level of buffers, one for each group of about 16 registers, and
# stands among them. The tree builder gave these branches two levels.
set branch_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_size 16

# An ICGx1 driving its branch buffers left their registers 60 ps after
# the rest of the tree, even at the top of it, so the gates are sized up.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# Groups of nearby points by k-means, started from points spread in x.
proc point_groups {points count} {
  set order [lsort -real -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $order [expr {($group * 2 + 1) * [llength $order] / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set best 0
      set nearest Inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $group
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set members [lmap group $members {if {![llength $group]} continue; set group}]
    set count [llength $members]
    set centres [lmap group $members {centre $group}]
  }
  return $members
}

set branch_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq [$divider_inst getName]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  set tree {}
  set nets [list $gated]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $tree {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set points [lmap iterm $sinks {concat [pin_location $iterm] [list $iterm]}]
  set groups [point_groups $points [expr {int(ceil([llength $sinks] / double($branch_size)))}]]
  set branch_points {}
  set index 0
  foreach group $groups {
    set name "[$gate getName]_branch_$index"
    set buffer [odb::dbInst_create $block $branch_cell $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    lassign [centre $group] x y
    $buffer setLocation [expr {int([ord::microns_to_dbu $x])}] [expr {int([ord::microns_to_dbu $y])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend branch_points [list $x $y]
    incr index
  }
  lassign [centre $branch_points] x y
  $gate swapMaster $gate_cell
  $gate setLocation [expr {int([ord::microns_to_dbu $x])}] [expr {int([ord::microns_to_dbu $y])}]
  puts [format "cts: %-40s %3d registers on %d branch buffers, %d tree buffers removed, gate at %7.2f %7.2f" \
    [$gate getName] [llength $sinks] [llength $groups] [llength $tree] $x $y]
  incr branch_gates
}

# LONG LEAVES
# The tree builder put the few registers at the east end of the top strip
# on one leaf with others up to 130 um away, which missed the clock slew
# limit at TT and clocked them 20 ps after the rest. A leaf whose loads
# span more than 60 um is split into groups, and every group but the one
# nearest the leaf buffer gets a copy of that buffer among its loads, fed
# from the same net.
set leaf_span 60.0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [concat [pin_location $iterm] [list $iterm]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $leaf_span} continue
  set groups [point_groups $points [expr {int(ceil($span / $leaf_span))}]]
  lassign [pin_location [$leaf findITerm A]] leaf_x leaf_y
  set nearest 0
  set best Inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set input [[$leaf findITerm A] getNet]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} continue
    set group [lindex $groups $index]
    set name "[$leaf getName]_split_$index"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set split [odb::dbNet_create $block ${name}_clock]
    $split setSigType CLOCK
    lassign [centre $group] x y
    $buffer setLocation [expr {int([ord::microns_to_dbu $x])}] [expr {int([ord::microns_to_dbu $y])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $split
    foreach point $group {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $split
    }
    puts [format "cts: %-28s %3d of %d loads over %.0f um moved to %s at %7.2f %7.2f" [$net getName] \
      [llength $group] [llength $points] $span $name $x $y]
  }
}
global_connect
estimate_parasitics -placement

# DELAY BUFFERS
# Buffers go in one at a time ahead of the loads, at the given place,
# while the measured mean stays more than 8 ps short of its target. One
# BUFx2 adds 20 to 35 ps at SS, so with window set a buffer that would
# leave the mean further above the target than it was below is taken out
# again. The pins now at the head of the chain are returned.
proc delay_until {name loads measure target location {window 0}} {
  set block [ord::get_db_block]
  set count 0
  while {[set mean [{*}$measure]] < $target - 8.0} {
    if {$count == 30} {
      error "cts: $name is still at [format %.1f $mean] ps after 30 delay buffers"
    }
    set net [get_nets -of_objects [lindex $loads 0]]
    set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [get_full_name $net] \
      -load_pins $loads -location $location -buffer_name ${name}_delay -net_name ${name}_delayed]
    estimate_parasitics -placement
    set later [{*}$measure]
    # A buffer that overshoots the target is tried as each faster cell in
    # turn, and the cell that lands nearest the target stays. A BUFx2
    # driving a leaf buffer's input added up to 33 ps at SS, so leaves 16 ps
    # early were left early.
    if {$later > $target} {
      set inst [$block findInst [get_full_name $buffer]]
      set best_cell [lindex $::delay_cells 0]
      set best $later
      foreach cell [lrange $::delay_cells 1 end] {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set time [{*}$measure]
        if {abs($time - $target) < abs($best - $target)} {
          set best $time
          set best_cell $cell
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_cell]
      estimate_parasitics -placement
      set later [{*}$measure]
    }
    if {$window && $later - $target > $target - $mean} {
      set inst [$block findInst [get_full_name $buffer]]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set loads [get_pins [get_full_name $buffer]/A]
    incr count
  }
  puts [format "cts: %-10s %2d delay buffers, mean %6.1f ps (target %.0f ps)" $name $count \
    [{*}$measure] $target]
  return $loads
}

# LEAF BALANCE
# After routing, the tree builder's leaves in the top strip spread over
# 75 ps at SS, those of the east half and of the split groups latest. A
# leaf more than 12 ps from the mean of the top's clk registers moves up
# the tree one level at a time while that brings it nearer, and a leaf
# that is early gets delay buffers ahead of it. Later passes catch the
# change that each move makes to its neighbours' load and to the mean: in
# the release build of 3f85227 the mean rose 11 ps in the first pass, and
# five leaves that the first pass had left on it ended 16 ps early.
set root_nets [list [$clock_net getName] [get_full_name [get_nets -of_objects [lindex $top_roots 0]]]]

proc leaf_sinks {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $names
}

proc names_mean {names} {
  set times [sink_times]
  return [mean [lmap name $names {dict get $times $name}]]
}

set leaf_window 12.0
foreach pass {1 2 3} {
  set times [sink_times]
  set target [sink_mean top]
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set input [$leaf findITerm A]
    set names {}
    foreach name [leaf_sinks [[$leaf findITerm Y] getNet]] {
      if {[dict exists $times $name]} {
        lappend names $name
      }
    }
    if {![llength $names]} continue
    set offset [expr {[names_mean $names] - $target}]
    set levels 0
    while {$offset > $leaf_window && [set parent [parent_net [$input getNet]]] ne "NULL"} {
      if {[$parent getName] in $root_nets} break
      set net [$input getNet]
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set moved [expr {[names_mean $names] - $target}]
      if {abs($moved) >= abs($offset)} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set offset $moved
      incr levels
    }
    if {$offset < -$leaf_window} {
      delay_until [string map {clkbuf_ balance_} [$leaf getName]] [get_pins [$leaf getName]/A] \
        [list names_mean $names] $target [pin_location $input] 1
      set offset [expr {[names_mean $names] - $target}]
    }
    puts [format "cts: pass %d %-36s up %d levels, %+6.1f ps from the top's mean" $pass [$leaf getName] $levels $offset]
    set times [sink_times]
  }
}

# CLOCK GATES
# The tree builder balances gated branches only coarsely, and one gated
# group came out 170 ps after the rest. Each gate below the divider moves up
# the tree one level at a time while that brings its registers nearer the
# mean of the other registers of its clock.
# A gate stays below the top tree's roots, since the delay chain that
# follows goes in ahead of them. With one buffer level below it, one gate
# climbed to the port net and came out 175 ps before its neighbours.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq [$divider_inst getName]} continue
  set times [sink_times]
  set sinks {}
  foreach name [gated_sinks $gate] {
    if {[dict exists $times $name]} {
      lappend sinks $name
    }
  }
  if {![llength $sinks]} continue
  set domain [expr {[lindex $sinks 0] in $::axi_sinks ? "axi" : "top"}]
  set input [$gate findITerm CLK]
  set offset [expr {[mean [lmap name $sinks {dict get $times $name}]] - [sink_mean $domain $sinks]}]
  set levels 0
  while {[set parent [parent_net [$input getNet]]] ne "NULL"} {
    if {[$parent getName] in $root_nets} break
    set net [$input getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set times [sink_times]
    set moved [expr {[mean [lmap name $sinks {dict get $times $name}]] - [sink_mean $domain $sinks]}]
    if {abs($moved) >= abs($offset)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set offset $moved
    incr levels
  }
  puts [format "cts: %-40s up %d levels, %+6.1f ps from the other registers" [$gate getName] $levels $offset]
}

# DELAY CHAINS
# Every sink of both clocks sits near 400 ps, the partition pin plus the
# partitions' own insertion delay. The chains at the clk pin go in first,
# because each one lightens the root buffer's load and so makes every
# branch below it earlier, the partition pins included.
# The target is 388 ps. At 400 ps, in the build of commit 050d7b7, the
# top's registers came 12 to 17 ps after the partitions' at SS (385.6 ps
# against 372 to 374 ps in the lanes and 368.3 ps in capture, flat clock
# report) while all three met within 2 ps at FF.
set port [[$block findBTerm clk] getBBox]
set port_location [list [ord::dbu_to_microns [expr {([$port xMin] + [$port xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [$port yMin]] - 3.0}]]
set sink_target 388.0
delay_until top_tree $top_roots {sink_mean top} $sink_target $port_location
delay_until divider [get_pins [get_full_name [dict get $buffers divider]]/A] {sink_mean axi} \
  $sink_target $port_location

# Partition clock pins sit 150 to 180 ps after the clk pin. Capture's pin
# lies twice as far from the junction as the lane pins and arrives about
# 25 ps after them, so each tap gets its own chain. The chain stands beside
# its tap, because a BUFx2 at the junction would drive the whole branch
# wire. A second pass catches the change that the first chains make to the
# trunk's load.
# Capture's pin is aimed 33 ps after the lanes'. At 19 ps, in the build of
# commits 67d4016 and 1b4a234, capture's registers came 11 to 13 ps before
# the lanes' and 6.8 ps before the top's at SS (369.1 ps against 380.1 to
# 382.2 and 375.9 ps, flat clock report), and the clk path skew at SS was
# 109.0 ps: from the sequencer's cap_pass (416.4 ps) into capture's SRAM
# address registers (332.6 ps), which lie 36.5 ps before capture's mean in
# that build as in release 1.0. The 14 ps more put capture's mean with the
# lanes' and take that pair to about 95 ps.
# In the build of commit 050d7b7 capture's registers still came 4 to 6 ps
# before the lanes' at SS with the pin aimed 19 ps after theirs.
# Before that, capture's pin was aimed 14 ps after the lanes'. In the closure build its
# registers came 26 ps before the lanes' (351 against 377 ps at SS), since
# its own tree is 7 ps shorter and its branch lost 6 ps more than theirs
# from this estimate to the extracted wires.
set partition_target {west 165.0 east 165.0 capture 198.0}
set branches {}
foreach tap {west east capture} {
  set inst [$block findInst [get_full_name [dict get $buffers $tap]]]
  set pins [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {$tap eq "capture"} {
    set pins [get_pins [$capture getName]/clk]
  }
  dict set branches $tap [list [get_pins [get_full_name [dict get $buffers $tap]]/A] $pins \
    [pin_location [$inst findITerm A]]]
}
foreach pass {1 2} {
  dict for {tap branch} $branches {
    lassign $branch loads pins location
    set loads [delay_until $tap $loads [list pin_mean $pins] [dict get $partition_target $tap] \
      $location 1]
    dict set branches $tap [list $loads $pins $location]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival adds its reference pin only once the tree is built, so the
# SDC is read again before the stage writes its constraints. ORFS has unset
# SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Setup and hold are repaired afterwards, one corner to a session, as
# sign-off times them. With both corners loaded, clk_axi takes the slow
# latency up to the divider at the fast corner too, and hold repair chased
# misses of up to 110 ps on the AXI scan inputs that neither corner has.

# CLOCK ARRIVALS
foreach pin [get_pins [list u_capture/clk u_lane*/clk [get_full_name $divider]/CLK]] {
  puts [format "cts: %-44s arrival %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_latency
