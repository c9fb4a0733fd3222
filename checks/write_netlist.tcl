source [file join [file dirname [info script]] common.tcl]

set block [read_check_database $::env(CHECK_NAME)]

# Verilog has one name space for nets and instances, and the top's delay
# buffers carry the names of their nets. Such instances are renamed in this
# session only, so that the simulator accepts the netlist.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "$renamed instances renamed"

write_verilog $::env(NETLIST)
