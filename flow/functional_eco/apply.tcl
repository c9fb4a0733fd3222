source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# START STATE
# Every cell of the start database keeps its place. The sweep may remove
# dead logic, and fillers give way under the new cells.
set start_names {}
set scan_registers {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
  dict set start_names [$inst getName] 1
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_registers $inst
  }
}
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    error "functional eco: no instance $name"
  }
  return [dict get $::instances $name]
}
proc find_net {name} {
  if {![dict exists $::nets $name]} {
    error "functional eco: no net $name"
  }
  return [dict get $::nets $name]
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

global_route -start_incremental

# NETLIST EDITS
# The scan twin of each new register's flip-flop, as the flow's scan swap
# chooses it.
set added_cells {}
set added_registers {}
set touched_nets {}
set unloaded_nets {}
set clock_pins {}
set siblings {}
set edits [open $::env(ECO_PATCH)]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      dict set nets $name [odb::dbNet_create $block $name]
    }
    register {
      lassign $fields kind name master
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        error "functional eco: no scan twin for $master of $name"
      }
      set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
      dict set instances $name $inst
      lappend added_cells $inst
      lappend added_registers $inst
    }
    cell {
      lassign $fields kind name master original
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "functional eco: cannot create $name of $master"
      }
      dict set instances $name $inst
      lappend added_cells $inst
    }
    connect {
      lassign $fields kind name pin net_name
      set net [find_net $net_name]
      [find_iterm [find_inst $name] $pin] connect $net
      dict set touched_nets $net 1
    }
    reconnect {
      lassign $fields kind name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      set old [$iterm getNet]
      $iterm disconnect
      set net [find_net $net_name]
      $iterm connect $net
      dict set touched_nets $net 1
      if {$old ne "NULL"} {
        dict set touched_nets $old 1
        dict set unloaded_nets $old 1
      }
    }
    clock {
      lassign $fields kind name pin digest
      dict lappend clock_pins $digest [find_iterm [find_inst $name] $pin]
    }
    sibling {
      lassign $fields kind digest name
      dict lappend siblings $digest [find_inst $name]
    }
    default {
      error "functional eco: unknown edit $line"
    }
  }
}
close $edits
puts "functional eco: [llength $added_registers] registers and [expr {[llength $added_cells] - [llength $added_registers]}] gates added"

# DEAD LOGIC
# Gates whose outputs lost every load go, back to the first net that still
# has one. Registers, macros and ports are never swept.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# Swept gates are only cut loose here: destroying cells or nets inside the
# incremental global route stopped it with a segmentation fault. They go
# once it has ended.
set swept {}
set swept_insts {}
set swept_nets {}
set queue [dict keys $unloaded_nets]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $swept_nets $net]} continue
  if {[loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$master isBlock]
      || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set other_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      incr other_loads
    }
  }
  if {$other_loads} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend queue $input
      dict set touched_nets $input 1
    }
  }
  lappend swept [$inst getName]
  lappend swept_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  dict set swept_nets $net 1
}
puts "functional eco: [llength $swept] dead gates swept"

# ISOLATION
# Repair may size and buffer only the new logic, and it stops when it would
# split the loads of a net that has a dont_touch start cell among them
# (RSZ-3006, on the irq register's new input net). New loads on a start
# net therefore hang off a new buffer, and the start net is left alone.
proc is_start {inst} {
  return [dict exists $::start_names [$inst getName]]
}
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolated_nets {}
set isolation_count 0
foreach net [dict keys $touched_nets] {
  if {[dict exists $swept_nets $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![dict exists $nets [plain [$net getName]]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![is_start [$driver getInst]]} continue
  set new_loads {}
  set start_loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_start [$iterm getInst]]} {
      incr start_loads
    } else {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads] || !$start_loads} continue
  incr isolation_count
  set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$isolation_count]
  set output [odb::dbNet_create $block eco_isolation_net_$isolation_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added_cells $buffer
  dict set touched_nets $output 1
  dict set isolated_nets $net 1
}
puts "functional eco: $isolation_count start nets isolated from new loads"

# TARGETS
# Each new cell starts at the mean of the cells it shares a small net with,
# so that the logic lands beside the registers it serves. Cells that meet
# only other new cells take their neighbours' mean in later passes.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets {}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $targets $other_inst]} {
          lassign [dict get $targets $other_inst] x y
        } elseif {[$other_inst isPlaced] && [lsearch -exact $added_cells $other_inst] < 0} {
          lassign [center $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added_cells {
  if {[dict exists $targets $inst] || ![string match eco_isolation_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach other [$output getITerms] {
    if {[dict exists $targets [$other getInst]]} {
      lassign [dict get $targets [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
foreach inst $added_cells {
  if {![dict exists $targets $inst]} {
    error "functional eco: no place found for [$inst getName]"
  }
}

# A new register on a clock gate or on clk_axi is drawn towards the frozen
# registers of its clock, which sit together, by the share ECO_CLOCK_PULL
# of the way. Placed by its data nets alone, the sampled threshold landed
# 100 um from its clock gate, and its leaves came 58 ps late. The root
# clock's registers spread over the die and give no such place.
set pull [expr {[info exists ::env(ECO_CLOCK_PULL)] ? $::env(ECO_CLOCK_PULL) : 0.5}]
dict for {digest pins} $clock_pins {
  if {![dict exists $siblings $digest]} continue
  set members [dict get $siblings $digest]
  if {[llength $members] > 300} continue
  set xs [lmap member $members {lindex [center $member] 0}]
  set ys [lmap member $members {lindex [center $member] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach pin $pins {
    set inst [$pin getInst]
    lassign [dict get $targets $inst] x y
    dict set targets $inst [list [expr {round($x + $pull * ($cx - $x))}] [expr {round($y + $pull * ($cy - $y))}]]
  }
}

# CLOCK LEAVES
# Each group of at most 16 new registers on one clock gets a leaf buffer of
# its own, a copy of the nearest frozen register's leaf buffer on the same
# clock, driven from that buffer's own input net, so that it starts near
# the arrival of its neighbours; or, where ECO_LEAF_JOIN says so below, the
# group joins that frozen leaf.
set leaf_count 0
set leaves {}

# ECO_LEAF_CUT=bisect halves a clock's new registers across their longer
# spread until each group has at most 16; otherwise groups follow x order.
set leaf_cut [expr {[info exists ::env(ECO_LEAF_CUT)] ? $::env(ECO_LEAF_CUT) : "x"}]
proc bisect_pins {pins {limit 16}} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [dict get $::targets [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [dict get $::targets [$pin getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [dict get $::targets [$a getInst]] $axis] - [lindex [dict get $::targets [$b getInst]] $axis]}
  }} $axis] $pins]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [bisect_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_pins [lrange $sorted $half end] $limit]]
}
# ECO_LEAF_JOIN, a pattern on the copied leaf buffer's name, makes the
# groups whose nearest frozen leaf it matches join that leaf's net instead:
# a copy hangs a new pin on the leaf's parent net, which is then routed
# again, and clknet_1_1_0_clk_axi_regs came out so with four times its
# capacitance and its frozen leaves 95 ps late. A leaf net is short, and
# only its own registers see the added load.
# Joined groups are cut to at most 8 registers, and each takes the nearest
# frozen leaf that no other group has joined yet, so that no leaf gains
# more than 8 loads while another is free.
# Leaves named in ECO_LEAF_AVOID take no new loads.
set leaf_join [expr {[info exists ::env(ECO_LEAF_JOIN)] ? $::env(ECO_LEAF_JOIN) : ""}]
set leaf_avoid [expr {[info exists ::env(ECO_LEAF_AVOID)] ? $::env(ECO_LEAF_AVOID) : ""}]
set group_limit [expr {$leaf_join eq "" ? 16 : 8}]
set joined {}
set joined_nets {}
dict for {digest pins} $clock_pins {
  if {![dict exists $siblings $digest]} {
    error "functional eco: no frozen register shares the clock of [[[lindex $pins 0] getInst] getName]"
  }
  if {$leaf_cut eq "bisect"} {
    set cut_groups [bisect_pins $pins $group_limit]
  } else {
    set pins [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::targets [$a getInst]] 0] - [lindex [dict get $::targets [$b getInst]] 0]}
    }}} $pins]
    set groups [expr {([llength $pins] + 15) / 16}]
    set size [expr {([llength $pins] + $groups - 1) / $groups}]
    set cut_groups {}
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
      lappend cut_groups [lrange $pins $first [expr {$first + $size - 1}]]
    }
  }
  foreach group $cut_groups {
    set xs [lmap pin $group {lindex [dict get $targets [$pin getInst]] 0}]
    set ys [lmap pin $group {lindex [dict get $targets [$pin getInst]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    set best 1e18
    foreach sibling [dict get $siblings $digest] {
      lassign [center $sibling] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $sibling
      }
    }
    set sibling_net [[$nearest findITerm CLK] getNet]
    set driver [$sibling_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "functional eco: [$nearest getName] has no leaf buffer to copy"
    }
    set leaf [$driver getInst]
    if {$leaf_join ne "" && [string match $leaf_join [$leaf getName]]} {
      set best 1e18
      foreach sibling [dict get $siblings $digest] {
        set net [[$sibling findITerm CLK] getNet]
        if {[dict exists $joined_nets $net]} continue
        set free_driver [$net getFirstOutput]
        if {$free_driver eq "NULL" || ![string match $leaf_join [[$free_driver getInst] getName]]} continue
        if {[[$free_driver getInst] getName] in $leaf_avoid} continue
        lassign [center $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
          set best $distance
          set sibling_net $net
          set leaf [$free_driver getInst]
        }
      }
      dict set joined_nets $sibling_net 1
      foreach pin $group {
        $pin connect $sibling_net
      }
      dict set touched_nets $sibling_net 1
      lappend joined [list [$leaf getName] [llength $group]]
      puts "functional eco: [llength $group] registers join [$leaf getName]"
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    incr leaf_count
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_leaf_eco_$leaf_count]
    set net [odb::dbNet_create $block clknet_leaf_eco_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      $pin connect $net
    }
    dict set targets $buffer [list $x $y]
    lappend added_cells $buffer
    dict set touched_nets $parent 1
    dict set touched_nets $net 1
    lappend leaves [list [$buffer getName] [[$leaf getMaster] getName] [$leaf getName] [llength $group]]
    puts "functional eco: clkbuf_leaf_eco_$leaf_count ([[$leaf getMaster] getName]) beside [$leaf getName] for [llength $group] registers"
  }
}

# ROOM
# Fillers near each target give way, and only the new cells may move in
# legalization.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach_x [expr {round(4.0 * $dbu)}]
set reach_y [expr {3 * $row_height}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [center $inst] x y
    dict lappend fillers [expr {$y / $row_height}] $inst
  }
}
set removed_fillers 0
set removed_filler_names {}
foreach inst $added_cells {
  lassign [dict get $targets $inst] x y
  set row [expr {$y / $row_height}]
  for {set r [expr {$row - 3}]} {$r <= $row + 3} {incr r} {
    if {![dict exists $fillers $r]} continue
    set kept {}
    foreach filler [dict get $fillers $r] {
      lassign [center $filler] fx fy
      if {abs($fx - $x) <= $reach_x && abs($fy - $y) <= $reach_y} {
        lappend removed_filler_names [$filler getName]
        odb::dbInst_destroy $filler
        incr removed_fillers
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $r $kept
  }
}
puts "functional eco: $removed_fillers fillers removed"

# The start cells that the ECO removed, for the frozen check's exceptions.
set removed_file [open $::env(RESULTS_DIR)/functional_eco_removed.txt w]
foreach name $swept {
  puts $removed_file "swept\t$name"
}
foreach name $removed_filler_names {
  puts $removed_file "filler\t$name"
}
close $removed_file

foreach inst $added_cells {
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
set added_set {}
foreach inst $added_cells {
  dict set added_set $inst 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_set $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $added_cells {
  lassign [dict get $targets $inst] x y
  lassign [center $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
puts "functional eco: largest legalization move [format %.2f [expr {double($displacement) / $dbu}]] um"

# SCAN
# The top's own chains keep the stitch's even split: the new registers
# are shared out so that each own chain reaches its length in the split of
# the new total, the remainder to the first chains. Each new register
# joins its chain right after that chain's nearest register, taking over
# the link to the successor (a scan input, or the buffers towards the next
# one or a scan_out port), and shares that register's scan enable net.
# Buffers on the link up to one that also drives other loads (hold buffers
# shared with a functional path) stay where they are, and the link is
# taken after them: moved whole, they took irq_status[1]'s input to a new
# register in the fourth and fifth runs.
proc scan_link {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $iterm
    }
    if {$depth < 16 && [regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set shared [expr {[loads $output] > 1}]
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          if {$shared} {
            error "functional eco: [$bterm getName] shares its buffer [$inst getName] with other loads"
          }
          return $iterm
        }
      }
      set deeper [scan_link $output [expr {$depth + 1}]]
      if {$deeper ne ""} {
        if {!$shared && [$deeper getNet] eq $output} {
          return $iterm
        }
        return $deeper
      }
    }
  }
  return ""
}

# The register that a link reaches, through the buffers; empty at a
# scan_out port.
proc link_target {iterm} {
  while 1 {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set output [[$inst findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return ""
      }
    }
    set iterm [scan_link $output 0]
  }
}

set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set link [scan_link $net 0]
  if {$link eq ""} continue
  set members {}
  set inst [link_target $link]
  while {$inst ne ""} {
    lappend members $inst
    set link [scan_link [[$inst findITerm QN] getNet] 0]
    if {$link eq ""} {
      error "functional eco: chain $index breaks after [$inst getName]"
    }
    set inst [link_target $link]
  }
  dict set own_chains $index $members
}
set own_indices [lsort -integer [dict keys $own_chains]]
set own_total 0
foreach index $own_indices {
  incr own_total [llength [dict get $own_chains $index]]
}
set total [expr {$own_total + [llength $added_registers]}]
set quotas {}
set position 0
foreach index $own_indices {
  set target [expr {$total / [llength $own_indices] + ($position < $total % [llength $own_indices])}]
  dict set quotas $index [expr {$target - [llength [dict get $own_chains $index]]}]
  incr position
}
puts "functional eco: [llength $own_indices] own chains of $own_total registers, new quotas [dict values $quotas]"

# A new register's scan input hangs off an isolation buffer where the
# link comes from a start register, whose output net is dont_touch with
# its functional loads: on the net itself, hold repair could not reach the
# scan input (-41.1 ps at SS on u_result_port.found/SI, third run).
set chain_links {}
set scan_isolation {}
foreach inst [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $added_registers] {
  lassign [center $inst] x y
  set best 1e18
  set previous ""
  set chosen ""
  foreach index $own_indices {
    if {[dict get $quotas $index] <= 0} continue
    foreach member [dict get $own_chains $index] {
      lassign [center $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best} {
        set best $distance
        set previous $member
        set chosen $index
      }
    }
  }
  if {$previous eq ""} {
    error "functional eco: no chain left for [$inst getName]"
  }
  set output [[$previous findITerm QN] getNet]
  set link [scan_link $output 0]
  $link disconnect
  set own [[$inst findITerm QN] getNet]
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $own
  }
  $link connect $own
  set driver [$output getFirstOutput]
  if {$driver ne "NULL" && [is_start [$driver getInst]]} {
    incr isolation_count
    set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$isolation_count]
    set isolated [odb::dbNet_create $block eco_isolation_net_$isolation_count]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $isolated
    [$inst findITerm SI] connect $isolated
    dict set touched_nets $isolated 1
    lappend added_cells $buffer
    lappend scan_isolation [list $buffer $inst]
  } else {
    [$inst findITerm SI] connect $output
  }
  set enable [[$previous findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched_nets $output 1
  dict set touched_nets $own 1
  dict set touched_nets $enable 1
  dict set quotas $chosen [expr {[dict get $quotas $chosen] - 1}]
  set members [dict get $own_chains $chosen]
  set at [lsearch -exact $members $previous]
  dict set own_chains $chosen [linsert $members [expr {$at + 1}] $inst]
  lappend chain_links [list $chosen [$previous getName] [$inst getName]]
}
foreach index $own_indices {
  if {[dict get $quotas $index] != 0} {
    error "functional eco: chain $index left [dict get $quotas $index] short"
  }
}
foreach link $chain_links {
  puts "functional eco: chain [lindex $link 0]: [lindex $link 2] after [lindex $link 1]"
}
# The scan isolation buffers start at their register and are legalized
# with every other cell locked.
if {[llength $scan_isolation]} {
  foreach pair $scan_isolation {
    lassign $pair buffer register
    lassign [center $register] x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $scan_isolation $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set displacement 0
  foreach pair $scan_isolation {
    lassign $pair buffer register
    lassign [center $buffer] bx by
    lassign [center $register] rx ry
    set displacement [expr {max($displacement, abs($bx - $rx) + abs($by - $ry))}]
  }
  puts "functional eco: [llength $scan_isolation] scan inputs isolated, buffers at most [format %.2f [expr {double($displacement) / $dbu}]] um from their register"
}

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again.
# With ECO_KEEP_CLOCK_WIRES=1 a frozen clock net that only gained a new
# leaf keeps its wires, so that the router adds the branch: routed again
# whole, clknet_1_1_0_clk_axi_regs came out with four times its capacitance.
# With ECO_KEEP_CLOCK_WIRES=all every start net keeps them: stripped for a
# swept load, net3165 came back with 288 um of wire for 113 (fifth run).
set keep_wires [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] ? $::env(ECO_KEEP_CLOCK_WIRES) : ""}]
set stripped 0
set kept 0
foreach net [dict keys $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ($keep_wires eq "all" || ($keep_wires eq "1" && [$net getSigType] eq "CLOCK"))} {
    incr kept
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "functional eco: [dict size $touched_nets] nets to route, $stripped of them stripped, $kept kept with their wires"

# HELD WIRES
# ECO_HOLD_WIRES=start holds every start net that the edit left alone,
# clock holds only the clock nets, and none holds nothing. The held wires
# are set aside over the end of the incremental global route, which
# otherwise drops the wires of the nets it routes again: it did so to
# clknet_1_0_0_clk_regs and 35 other clock nets in the fifth run.
set hold_kind [expr {[info exists ::env(ECO_HOLD_WIRES)] ? $::env(ECO_HOLD_WIRES) : "clock"}]
set set_aside {}
if {$hold_kind ne "none"} {
  source flow/functional_eco/route_held.tcl
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_nets $net]} continue
    if {$hold_kind eq "clock" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    $wire detach
    dict set set_aside $net $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional_eco.rpt
dict for {net wire} $set_aside {
  $wire attach $net
  hold_wire $net
}
puts "functional eco: [dict size $set_aside] start nets held ($hold_kind)"
foreach inst $swept_insts {
  odb::dbInst_destroy $inst
}
foreach net [dict keys $swept_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/functional_eco_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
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
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "functional eco: no net found for $pin after DRT-1231"
    }
    lappend nets [$iterm getNet]
  }
  puts "functional eco: DRT-1231, rerouting [llength $nets] more nets"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# FILL AND SUPPLIES
# The start's fillers stay, so the new ones take a prefix of their own.
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
check_placement
global_connect

# FROZEN CELLS
# Repair after this step may size and buffer only the new logic: every
# start cell but the fillers, which each repair session takes out and puts
# back, is marked dont_touch, and the clock balance clears the mark on
# the clock cells that it may swap. A start cell with an input that new
# logic drives (a register of a changed cone, or a chain link after a new
# register) stays free, since repair must be able to buffer ahead of it;
# the frozen table names it if repair resizes it. Every start net that a
# start cell or a port still drives is dont_touch: repair_design otherwise
# buffers such a net on its own estimate and stops where a load is a
# dont_touch start cell (RSZ-3006 on _03114_, third run).
set changed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_start [$driver getInst]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend changed_cells [$inst getName]
  } else {
    $inst setDoNotTouch 1
  }
}
set frozen_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $nets [plain [$net getName]]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![is_start [$driver getInst]]} continue
  $net setDoNotTouch 1
  incr frozen_nets
}
set removed_file [open $::env(RESULTS_DIR)/functional_eco_removed.txt a]
foreach name $changed_cells {
  puts $removed_file "changed\t[plain $name]"
}
close $removed_file
puts "functional eco: [llength $changed_cells] start cells left free for repair, $frozen_nets start nets dont_touch"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
