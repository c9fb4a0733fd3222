# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The partition's grid ends on M5, whose straps become the supply pins that
# the top's via stacks land on. The 0.9 um offset keeps every strap pair
# clear of the SRAM edges, which are flush with the core edges. Each level's
# config.mk gives the straps' width and pitch (power notes, Grid changes).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.9
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the straps keep three cuts a row, as on the
# 0.12 um straps: a stack as wide as a 0.312 um strap took eight, and its M3
# and M4 pads block every M3 track under the strap in every row.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# SRAM GRID
# The SRAMs block M1 to M4 only, so the core's M5 straps run on over them
# and this grid just drops vias onto the macros' horizontal M4 supply bars.
# Straps of a grid of its own would end at the halo and float, because no
# layer above M5 joins them to the core grid here.
# Its vias keep three cuts a row, as the core's stacks do. Left free over a
# 0.312 um strap, the generator made five-cut vias whose M4 pad fills the
# whole 0.312 x 0.096 um crossing with the SRAM's bar. At the top, where the
# SRAMs have no layout, each such pad stands alone and breaks M4.W.3 (848
# edges in the top's sign-off of commit 67d4016). Three cuts give the core
# stacks' 0.162 x 0.024 um pad, with the same 672 vias a rail in capture.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 3
