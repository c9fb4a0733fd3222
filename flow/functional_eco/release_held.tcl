source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_CLEAN_ODB)
source flow/functional_eco/route_held.tcl
set block [ord::get_db_block]

# The held nets get their ROUTED paths back once the last route is done,
# so that the final database reads like the start.
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [hold_type $net] ne "FIXED"} continue
  hold_wire $net ROUTED
  incr count
}
puts "release held: $count nets given ROUTED paths"
write_db $::env(ECO_CLEAN_ODB)
