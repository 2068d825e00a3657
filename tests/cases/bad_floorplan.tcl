# ============================================================================
# bad_floorplan.tcl  Placed partition with four planted floorplan faults
# ============================================================================

set block [ord::get_db_block]

# Data SRAM mirrored, so its pins face its neighbour's back
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set sram $inst; break }
}
$sram setPlacementStatus PLACED
$sram setOrient [expr {[$sram getOrient] eq "MY" ? "R0" : "MY"}]
$sram setPlacementStatus FIRM

# Return pin moved to the south edge
set bpin   [lindex [[$block findBTerm {fr_data[0]}] getBPins] 0]
set box    [lindex [$bpin getBoxes] 0]
set layer  [$box getTechLayer]
set x      [$box xMin]
set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height

# Logic cell dropped into the SRAM's halo
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} { set cell $inst; break }
}
set macro_box [$sram getBBox]
$cell setLocation [expr {[$macro_box xMax] + 270}] [expr {[$macro_box yMin] + 2700}]

# One chain cut in the middle
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
[$flop findITerm SI] disconnect
