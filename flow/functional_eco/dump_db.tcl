# Instances, pin nets and ports of the start database, for cone_patch.py.
# Names are written without the database's escapes, as the netlists give
# them.
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  lassign [$inst getLocation] x y
  puts $out "inst\t$name\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    puts $out "pin\t$name\t[[$iterm getMTerm] getName]\t[plain [$net getName]]\t$direction"
  }
}

foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  puts $out "port\t[plain [$term getName]]\t[plain [$net getName]]"
}
close $out
