# SRAM COLUMN
# The four bank SRAMs stand in a column flush with the east core edge, in R0
# so that their pins face west to the datapath. Two stand above and two below
# mid-height, and the gap between the pairs holds the read multiplexer and
# the broadcast registers under the east pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set srams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "expected four fakeram7_128x64, found [llength $srams]"
}

set width [[[$block findInst [lindex $srams 0]] getMaster] getWidth]
set height [[[$block findInst [lindex $srams 0]] getMaster] getHeight]
set gap [expr {round(30.0 * $dbu)}]
# The two SRAMs of a bank stand 2.16 um (eight rows) apart. Abutted, the
# lower one's first output wire on M4 broke the M4 spacing rule against the
# upper one's pins (acq_capture sign-off, first routed run).
set pair_gap [expr {8 * $row_height}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set x [expr {([$core xMax] - $width) / $site_width * $site_width}]
set upper [expr {$middle + $gap / 2}]
set lower [expr {$middle - $gap / 2 - 2 * $height - $pair_gap}]
set rows {}
foreach y [list [expr {$upper + $height + $pair_gap}] $upper \
    [expr {$lower + $height + $pair_gap}] $lower] {
  lappend rows [expr {[$core yMin] + ($y - [$core yMin] + $row_height / 2) / $row_height * $row_height}]
}

foreach name $srams y $rows {
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
}

# INPUT REGISTERS
# The FFT input leaves about 320 ps from the top's pins to these registers,
# so an inclusive region holds them within 6 um of the west core edge.
# Other cells may share it, which avoids the legalizer's long moves around
# an exclusive fence. The edge is on the site grid, or the legalizer and
# the placement check disagree about cells on it.
set band [expr {round(6.0 * $dbu / $site_width) * $site_width}]
set region [odb::dbRegion_create $block fft_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]
set group [odb::dbGroup_create $region fft_input]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_input.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "fft input region: $members cells"
