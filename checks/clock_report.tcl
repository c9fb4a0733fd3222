if {![info exists flat_corner]} {
  source [file join [file dirname [info script]] flat_session.tcl]
}

set insertion_limit {clk 595 clk_axi 714}
set skew_limit 100

# Early and late arrival of each clock's rising edge at a pin, in ps from
# the edge at the clk port, with the tree pins of the late path from the
# clock source down: {clock {min early max late tree pins}}.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
      if {$side eq "max"} {
        set tree {}
        foreach tree_pin [$path pins] {
          set tree [linsert $tree 0 $tree_pin]
        }
        dict set found $clock tree $tree
      }
    }
    $paths finish
  }
  return $found
}

proc summary {values} {
  set sum [tcl::mathop::+ {*}$values]
  format "min %.1f max %.1f mean %.1f ps over %d" [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] [llength $values]
}

# Each sink's arrival is the mean of its early and late arrival, as the
# port budgets count it. Insertion is judged on the latest late arrival.
proc mean_arrival {arrival} {
  expr {([dict get $arrival min] + [dict get $arrival max]) / 2.0}
}

proc level_of {name} {
  expr {[regexp {^(u_capture|u_lane\d)/} $name -> instance] ? $instance : "top"}
}

# OpenSTA's own skew report, printed for reference only. It has no sink
# filter, so its worst pairs are registers against clock gate pins.
sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
set skew_report [sta::redirect_string_end]
puts $skew_report

# SINKS
# Flip-flop and SRAM clock pins are the judged sinks. The clock pins of the
# clock gates (ICG cells, which all_registers leaves out) are kept apart for
# the gate pairs.
set problems {}
set sinks {}
set gates {}
set clock_pin_of {}
set unclocked 0
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] -filter "direction==input"]
set gate_clock_pins {}
foreach pin $gate_pins {
  if {[$pin port_name] eq "CLK"} {
    lappend gate_clock_pins $pin
  }
}
if {![llength $gate_clock_pins]} {
  lappend problems "no clock gate CLK pins found"
}

# CLOCK GENERATOR
# The register behind the enable of the gate that makes a generated clock
# (the divider's toggle register) belongs to that clock's source. The
# clocking plan puts it on the divider's early tap with its gate, so it is
# listed with its arrival and kept out of the judged spread and pairs.
set generator_pins {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  set enables {}
  foreach source [$clock sources] {
    foreach pin [get_pins -quiet -of_objects [$source instance] -filter "direction==input"] {
      if {[$pin port_name] eq "ENA"} {
        lappend enables $pin
      }
    }
  }
  if {![llength $enables]} {
    lappend problems "[get_name $clock]: no clock gate enable at its source"
    continue
  }
  set found 0
  foreach start [sta::find_fanin_pins $enables 1 1 0 0 0 0] {
    if {[$start is_top_level_port]} continue
    foreach pin [get_pins -quiet -of_objects [$start instance] -filter "direction==input"] {
      if {[$pin port_name] eq "CLK"} {
        dict set generator_pins [get_full_name $pin] [get_name $clock]
        incr found
      }
    }
  }
  if {!$found} {
    lappend problems "[get_name $clock]: no register behind its clock gate enable"
  }
}

foreach {kind pins} [list sink [all_registers -clock_pins] gate $gate_clock_pins] {
  foreach pin $pins {
    if {$kind eq "sink" && [string match ICG* [[[$pin instance] cell] name]]} {
      continue
    }
    if {$kind eq "sink" && [dict exists $generator_pins [get_full_name $pin]]} {
      foreach {clock arrival} [clock_arrivals $pin] {
        puts [format "clock report %s: generator register %s early %.1f late %.1f ps (source of %s, not judged)" \
          $clock [get_full_name $pin] [dict get $arrival min] [dict get $arrival max] \
          [dict get $generator_pins [get_full_name $pin]]]
      }
      continue
    }
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
      incr unclocked
      continue
    }
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
    dict for {clock arrival} $arrivals {
      if {[dict exists $arrival min] && [dict exists $arrival max]} {
        dict set [expr {$kind eq "sink" ? "sinks" : "gates"}] $clock $pin $arrival
      }
    }
  }
}
if {$unclocked} {
  lappend problems "$unclocked register or gate clock pins without a rising clock edge"
}

# PAIRS
# Every launch sink is paired with every timing check pin in the fanout of
# its outputs, through combinational logic, whose instance is a sink or a
# clock gate of the same clock. For each pair the estimate is the launch
# minus capture arrival (setup, late against early) or capture minus launch
# (hold, late against early), less the reconvergence credit, which is late
# minus early arrival at the last tree pin that both clock paths share.
# The SDC gives every clock one setup and one hold uncertainty, so the
# estimates rank the pairs exactly. report_checks then times the worst
# pairs, and its figures are the ones reported.
set tree_arrival {}
proc tree_pin_arrival {clock pin} {
  global tree_arrival
  if {![dict exists $tree_arrival $clock $pin]} {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $clock max] || ![dict exists $arrivals $clock min]} {
      error "no $clock arrival at tree pin [get_full_name $pin]"
    }
    dict set tree_arrival $clock $pin [dict get $arrivals $clock]
  }
  dict get $tree_arrival $clock $pin
}

set credit_memo {}
proc reconvergence_credit {clock launch capture} {
  global credit_memo
  set launch_tree [dict get $launch tree]
  set capture_tree [dict get $capture tree]
  set key "$clock [lindex $launch_tree end-1] [lindex $capture_tree end-1]"
  set same_sink [expr {[lindex $launch_tree end] eq [lindex $capture_tree end]}]
  if {!$same_sink && [dict exists $credit_memo $key]} {
    return [dict get $credit_memo $key]
  }
  set common ""
  foreach launch_pin $launch_tree capture_pin $capture_tree {
    if {$launch_pin ne $capture_pin} {
      break
    }
    set common $launch_pin
  }
  if {$common eq ""} {
    set credit 0.0
  } else {
    set arrival [tree_pin_arrival $clock $common]
    set credit [expr {[dict get $arrival max] - [dict get $arrival min]}]
  }
  if {!$same_sink} {
    dict set credit_memo $key $credit
  }
  return $credit
}

set candidates {}
set pair_count {}
dict for {clock clock_sinks} $sinks {
  foreach kind {judged gate} {
    foreach check {setup hold} {
      set pair_list($kind,$check) {}
    }
    set count($kind) 0
  }
  dict for {launch_pin launch} $clock_sinks {
    set outputs [get_pins -quiet -of_objects [$launch_pin instance] -filter "direction==output"]
    if {![llength $outputs]} {
      continue
    }
    foreach endpoint [sta::find_fanout_pins $outputs 1 1 0 0 0 0] {
      set instance [get_full_name [$endpoint instance]]
      if {![dict exists $clock_pin_of $instance]} {
        continue
      }
      set capture_pin [dict get $clock_pin_of $instance]
      if {[dict exists $clock_sinks $capture_pin]} {
        set kind judged
        set capture [dict get $clock_sinks $capture_pin]
      } elseif {[dict exists $gates $clock $capture_pin]} {
        set kind gate
        set capture [dict get $gates $clock $capture_pin]
      } else {
        continue
      }
      if {[catch {reconvergence_credit $clock $launch $capture} credit]} {
        lappend problems "$clock: $credit"
        continue
      }
      lappend pair_list($kind,setup) [list [expr {[dict get $launch max] - [dict get $capture min] - $credit}] \
        $launch_pin $endpoint $capture_pin]
      lappend pair_list($kind,hold) [list [expr {[dict get $capture max] - [dict get $launch min] - $credit}] \
        $launch_pin $endpoint $capture_pin]
      incr count($kind)
    }
  }
  foreach kind {judged gate} {
    dict set pair_count $clock $kind $count($kind)
    foreach check {setup hold} {
      dict set candidates $clock $kind $check [lsort -real -decreasing -index 0 $pair_list($kind,$check)]
    }
  }
}

# Figures of one pair from its full_clock_expanded report. Hold skew is
# capture minus launch, so that a positive figure works against hold, which
# is the opposite sign to report_clock_skew.
proc pair_figures {clock check launch_pin endpoint capture_pin} {
  sta::redirect_string_begin
  report_checks -from $launch_pin -to $endpoint -path_delay [dict get {setup max hold min} $check] \
    -format full_clock_expanded -digits 3
  set report [sta::redirect_string_end]
  if {![regexp "library $check time" $report] || ![regexp "Path Group: $clock\n" $report]} {
    return {}
  }
  set launch_name [get_full_name $launch_pin]
  set capture_name [get_full_name $capture_pin]
  set half launch
  set figures {}
  foreach line [split $report "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      if {![dict exists $figures $half edge]} {
        dict set figures $half edge $time
      }
    } elseif {[lindex $fields 3] eq $launch_name && $half eq "launch"} {
      dict set figures launch arrival [lindex $fields 1]
    } elseif {[lindex $fields 3] eq $capture_name && $half eq "capture"} {
      dict set figures capture arrival [lindex $fields 1]
    } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $line -> value]} {
      dict set figures uncertainty $value
    } elseif {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures credit $value
    } elseif {[regexp {data arrival time} $line]} {
      set half capture
    }
  }
  if {![dict exists $figures credit]} {
    dict set figures credit 0.0
  }
  foreach key {{launch edge} {launch arrival} {capture edge} {capture arrival} uncertainty} {
    if {![dict exists $figures {*}$key]} {
      error "report_checks for [get_full_name $launch_pin] to [get_full_name $endpoint] has no $key"
    }
  }
  set source [expr {[dict get $figures launch arrival] - [dict get $figures launch edge]}]
  set target [expr {[dict get $figures capture arrival] - [dict get $figures capture edge]}]
  set uncertainty [dict get $figures uncertainty]
  set credit [dict get $figures credit]
  if {$check eq "setup"} {
    set skew [expr {$source - $target - $uncertainty - $credit}]
    set estimate [expr {$skew + $uncertainty}]
  } else {
    set skew [expr {$target - $source + $uncertainty + $credit}]
    set estimate [expr {$skew - $uncertainty}]
  }
  list skew $skew estimate $estimate launch $launch_name capture $capture_name \
    source $source target $target uncertainty $uncertainty credit $credit
}

# Worst timed pairs of a sorted candidate list. A pair without a path of
# this check (a false path, or one held off by case analysis) is passed
# over, up to a bound.
proc worst_pairs {clock check list count {filter {}}} {
  set found {}
  set passed 0
  foreach candidate $list {
    lassign $candidate estimate launch_pin endpoint capture_pin
    if {$filter ne "" && ![{*}$filter $launch_pin $capture_pin]} {
      continue
    }
    set figures [pair_figures $clock $check $launch_pin $endpoint $capture_pin]
    if {![llength $figures]} {
      if {[incr passed] > 500} {
        error "$clock $check: over 500 pairs without a $check path"
      }
      continue
    }
    if {abs([dict get $figures estimate] - $estimate) > 0.5} {
      error [format "%s %s: estimate %.2f ps against %.2f ps from report_checks for %s to %s" \
        $clock $check $estimate [dict get $figures estimate] [dict get $figures launch] [dict get $figures capture]]
    }
    lappend found $figures
    if {[llength $found] >= $count} {
      break
    }
  }
  return $found
}

proc pair_line {clock label check figures} {
  format "clock report %s: %s %s skew %.1f ps %s -> %s (source %.1f target %.1f uncertainty %.1f CRPR %.1f)" \
    $clock $label $check [dict get $figures skew] [dict get $figures launch] [dict get $figures capture] \
    [dict get $figures source] [dict get $figures target] [dict get $figures uncertainty] [dict get $figures credit]
}

proc involves {pin launch_pin capture_pin} {
  expr {$launch_pin eq $pin || $capture_pin eq $pin}
}

proc captured_in {level launch_pin capture_pin} {
  expr {[level_of [get_full_name $capture_pin]] eq $level}
}

# The worse of the setup and hold pairs for one scope, as "skew check".
proc scope_skew {clock kind filter} {
  global candidates
  set worst {}
  foreach check {setup hold} {
    set pairs [worst_pairs $clock $check [dict get $candidates $clock $kind $check] 1 $filter]
    if {[llength $pairs] && (![llength $worst] || [dict get [lindex $pairs 0] skew] > [lindex $worst 0])} {
      set worst [list [dict get [lindex $pairs 0] skew] $check]
    }
  }
  return $worst
}

set figures {}
dict for {clock limit} $insertion_limit {
  if {![dict exists $sinks $clock]} {
    lappend problems "$clock: no flip-flop or SRAM clock pins"
    continue
  }
  if {![dict get $pair_count $clock judged]} {
    lappend problems "$clock: no pairs of sinks joined by a path"
  }
  puts "clock report $clock: [dict get $pair_count $clock judged] sink pairs, [dict get $pair_count $clock gate] gate pairs"

  # REGISTERS AND SRAMS
  set means {}
  set latest 0.0
  set by_level {}
  dict for {pin arrival} [dict get $sinks $clock] {
    set mean [mean_arrival $arrival]
    lappend means $mean
    set latest [expr {max($latest, [dict get $arrival max])}]
    set name [get_full_name $pin]
    dict lappend by_level [level_of $name] $mean
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
      if {[catch {scope_skew $clock judged [list involves $pin]} worst]} {
        lappend problems "$clock: $worst"
        set worst {}
      }
      if {![llength $worst]} {
        lappend problems "$clock: no timed pair at SRAM $name"
        set worst {none none}
      }
      puts [format "clock report %s: SRAM %s early %.1f late %.1f ps, path skew %s ps (%s)" $clock $name \
        [dict get $arrival min] [dict get $arrival max] {*}[lmap value $worst {
          expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]]
    }
  }
  dict for {level values} $by_level {
    if {[catch {scope_skew $clock judged [list captured_in $level]} worst]} {
      lappend problems "$clock: $worst"
      set worst {}
    }
    if {![llength $worst]} {
      lappend problems "$clock: no timed pair captured in $level"
      set worst {none none}
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "clock report %s: sinks in %s %s, spread %.1f ps, path skew into them %s ps (%s)" $clock $level \
      [summary $values] $spread {*}[lmap value $worst {
        expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]]
  }
  puts "clock report $clock: all sinks [summary $means]"

  # PARTITION CLOCK PORTS
  # A hierarchical pin has no timing vertex, so a port's arrival is taken at
  # the leaf pins that its net reaches inside the partition.
  foreach instance {u_capture u_lane0 u_lane1 u_lane2 u_lane3} {
    set early {}
    set late {}
    set edges {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
      set arrivals [clock_arrivals $pin]
      if {[dict exists $arrivals $clock max]} {
        lappend early [dict get $arrivals $clock min]
        lappend late [dict get $arrivals $clock max]
        lappend edges [get_property $pin slew_max]
      }
    }
    if {![llength $late]} {
      if {$clock eq "clk"} {
        lappend problems "$clock: no arrival at $instance/clk"
      }
      continue
    }
    # The transition there is printed beside the one that the partition's
    # timing views were written with (flow/common/abstract.tcl).
    puts [format "clock report %s: port %s/clk early %.1f late %.1f ps over %d pins, transition %.1f ps (views: %s ps)" \
      $clock $instance [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late] \
      [tcl::mathfunc::max {*}$edges] [dict get {slow 40 fast 25} $flat_corner]]
  }

  # JUDGED PAIRS
  set worst_skew {}
  foreach check {setup hold} {
    if {[catch {worst_pairs $clock $check [dict get $candidates $clock judged $check] 3} pairs]} {
      lappend problems "$clock: $pairs"
      continue
    }
    if {![llength $pairs]} {
      lappend problems "$clock: no $check path between sinks"
      continue
    }
    foreach pair $pairs {
      puts [pair_line $clock judged $check $pair]
    }
    lappend worst_skew [dict get [lindex $pairs 0] skew]
  }

  # GATE PAIRS
  # A clock gate's enable is a gating check, timed by setup and hold, so
  # these pairs are listed and not judged.
  foreach check {setup hold} {
    if {[catch {worst_pairs $clock $check [dict get $candidates $clock gate $check] 3} pairs]} {
      puts "clock report $clock: gate pairs (information) $check not found: $pairs"
      continue
    }
    foreach pair $pairs {
      puts [pair_line $clock "gate pair (information)" $check $pair]
    }
  }

  # TARGETS
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set skew [expr {[llength $worst_skew] == 2 ? [format %.1f [tcl::mathfunc::max {*}$worst_skew]] : "none"}]
  puts [format "clock report %s: insertion %.1f ps (limit %d), spread %.1f ps (limit %d), path skew %s ps (limit %d)" \
    $clock $latest $limit $spread $skew_limit $skew $skew_limit]
  lappend figures [format "%s:insertion=%.1f,spread=%.1f,skew=%s" $clock $latest $spread $skew]
  if {$latest > $limit} {
    lappend problems "$clock: insertion over $limit ps"
  }
  if {$spread > $skew_limit} {
    lappend problems "$clock: arrival spread over $skew_limit ps"
  }
  if {$skew eq "none" || $skew > $skew_limit} {
    lappend problems "$clock: path skew $skew over $skew_limit ps"
  }
}

foreach problem $problems {
  puts "clock report: $problem"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "CHECK clock_report_$flat_corner $verdict [join $figures { }]"
if {$verdict ne "PASS"} {
  lappend failed_checks clock_report
}
