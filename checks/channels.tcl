source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(CHANNEL_LIMIT)] || ![string is double -strict $::env(CHANNEL_LIMIT)]} {
  puts "CHANNEL_LIMIT must be the widest channel in um"
  check_result channels 0 no-limit
}
set limit $::env(CHANNEL_LIMIT)

set block [read_check_database channels]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] < 2} {
  puts "found [llength $boxes] partitions, need at least two"
  check_result channels 0 no-partitions
}

# CHANNELS
# A channel lies between two partitions that face each other, that is whose
# extents overlap along the channel. Each partition side counts only its
# nearest facing neighbour.
set widest 0.0
set count 0
foreach a $boxes {
  lassign $a name ax0 ay0 ax1 ay1
  foreach side {east north} {
    set nearest ""
    foreach b $boxes {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $name} {
        continue
      }
      if {$side eq "east"} {
        set facing [expr {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax1}]
        set gap [expr {$bx0 - $ax1}]
      } else {
        set facing [expr {$bx0 < $ax1 && $ax0 < $bx1 && $by0 >= $ay1}]
        set gap [expr {$by0 - $ay1}]
      }
      if {$facing && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $other $gap]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest other gap
    set width [expr {double($gap) / $dbu}]
    puts [format "channel %s %s of %s: %.2f um" $other $side $name $width]
    incr count
    if {$width > $widest} {
      set widest $width
    }
  }
}
if {$count == 0} {
  puts "no two partitions face each other"
  check_result channels 0 no-channels
}

check_result channels [expr {$widest <= $limit}] [format "%d channels, widest %.2f um" $count $widest]
