source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CLEAN_ODB)
source flow/functional_eco/route_held.tcl
set block [ord::get_db_block]

# A held net cannot give way, so violations beside one stay. Each such net
# gets its ROUTED paths back, and the router runs again in a fresh session
# that reads them from the database.
lassign [release_marked $block $::env(ECO_CLEAN_DRC)] count released
puts "route clean: $count violations, $released held nets released"
if {!$count || !$released} {
  close [open $::env(ECO_CLEAN_DONE) w]
  exit
}
detailed_route -output_drc $::env(ECO_CLEAN_DRC) -verbose 1
write_db $::env(ECO_CLEAN_ODB)
