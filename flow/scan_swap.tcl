# ============================================================================
# scan_swap.tcl  Flip-flops to muxed scan flip-flops
# ============================================================================

source flow/common.tcl
load_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The database swaps masters only between cells of the same pins, so each flop is
# rebuilt as an SDFH of its size and threshold, wired as before, and takes back its
# name and region. Both cells give QN, so the register keeps its polarity. SE joins
# the scan enable; SI is left open for the stitch after placement.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} continue

  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $enable
  set region [$inst getRegion]
  if {$region ne "NULL"} { $region addInst $scan }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr count
}
puts "Scan swap: $count flip-flops"

# Flops that stay plain would break a chain
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "Scan swap: $plain sequential cells have no scan twin" }

global_connect
save_stage 4_scan
