proc hold_wire {net {type FIXED}} {
  set name [$net getName]
  set old [$net getWire]
  if {$old eq "NULL"} {
    error "hold_wire: $name has no wire"
  }

  # OLD ENCODING
  set length [$old length]
  set opcodes {}
  set operands {}
  for {set index 0} {$index < $length} {incr index} {
    lappend opcodes [$old getOpcode $index]
    lappend operands [$old getData $index]
  }

  # FIXED COPY
  # The detailed router leaves a net alone only when its encoded paths carry
  # the FIXED type, which the net's own wire type does not reach. Mask
  # colors, point properties and the repeated rule of a non-default path
  # are not given out by the decoder. The encoder writes them again from its
  # own state, and the check below finds any that it cannot.
  set kinds {}
  foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set kinds [set ::odb::dbWireDecoder_$kind] $kind
  }
  set wire [odb::dbWire_create [$net getBlock]]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $old
  $encoder begin $wire
  set junctions {}
  set color NULL
  try {
    while {[set kind [dict get $kinds [$decoder next]]] ne "END_DECODE"} {
      set current [$decoder getColor]
      if {$current ne $color} {
        if {$current eq "NULL"} {
          $encoder clearColor
        } else {
          $encoder setColor $current
        }
        set color $current
      }
      set junction [$decoder getJunctionId]
      switch $kind {
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [$decoder getLayer]
          if {$kind ne "PATH"} {
            set from [$decoder getJunctionValue]
            if {![dict exists $junctions $from]} {
              error "hold_wire: $name branches from junction $from, which has no new id"
            }
            set from [dict get $junctions $from]
          }
          set rule {}
          if {[dict get $kinds [$decoder peek]] eq "RULE"} {
            $decoder next
            set rule [list [$decoder getRule]]
          }
          switch $kind {
            PATH {
              $encoder newPath $layer $type {*}$rule
            }
            SHORT {
              $encoder newPathShort $from $layer $type {*}$rule
            }
            VWIRE {
              $encoder newPathVirtualWire $from $layer $type {*}$rule
            }
            JUNCTION {
              # A branch opens with a point on its junction, which newPath
              # writes itself.
              switch [dict get $kinds [$decoder next]] {
                POINT {
                  $encoder newPath $from $type {*}$rule
                }
                POINT_EXT {
                  $encoder newPathExt $from [lindex [$decoder getPoint_ext] 2] $type {*}$rule
                }
                default {
                  error "hold_wire: $name has a branch at $junction that opens without a point"
                }
              }
            }
          }
        }
        POINT {
          dict set junctions $junction [$encoder addPoint {*}[$decoder getPoint]]
        }
        POINT_EXT {
          dict set junctions $junction [$encoder addPoint {*}[$decoder getPoint_ext]]
        }
        VIA {
          dict set junctions $junction [$encoder addVia [$decoder getVia]]
        }
        TECH_VIA {
          dict set junctions $junction [$encoder addTechVia [$decoder getTechVia]]
          set color NULL
        }
        RECT {
          # getRect has no Tcl binding for its results, so the four
          # offsets are read from the operands from the rect onwards.
          $encoder addRect {*}[lrange $operands $junction [expr {$junction + 3}]]
        }
        ITERM {
          $encoder addITerm [$decoder getITerm]
        }
        BTERM {
          $encoder addBTerm [$decoder getBTerm]
        }
        default {
          error "hold_wire: $name has $kind at $junction outside a path start"
        }
      }
    }
    $encoder end

    # CHECK
    set flag [dict get {FIXED 0x40 ROUTED 0x60} $type]
    if {[$wire length] != $length} {
      error "hold_wire: $name encodes to [$wire length] opcodes instead of $length"
    }
    for {set index 0} {$index < $length} {incr index} {
      set before [lindex $opcodes $index]
      set after [$wire getOpcode $index]
      if {($before & 0x1f) in {0 1 2 13}} {
        set same [expr {($after & 0x1f) == ($before & 0x1f) && ($after & 0xe0) == $flag}]
      } else {
        set same [expr {$after == $before}]
      }
      if {!$same || [$wire getData $index] != [lindex $operands $index]} {
        error [format "hold_wire: %s differs at opcode %d: 0x%02x %d became 0x%02x %d" $name $index \
          $before [lindex $operands $index] $after [$wire getData $index]]
      }
    }
  } on error {message options} {
    $encoder clear
    odb::dbWire_destroy $wire
    return -options $options $message
  } finally {
    rename $decoder ""
    rename $encoder ""
  }

  # The old wire is destroyed as the new one is attached.
  $wire attach $net
  return $length
}
