# ============================================================================
# bad_layout.tcl  Level with SLVT swaps and a tight clock slew limit
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Every second RVT and LVT logic cell swapped to its SLVT twin, which takes the
# partition's share from about 11% to over 50%
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# Clock-path limit under every slew of the tree
set_max_transition 20 -clock_path [all_clocks]
