# ============================================================================
# detail_place.tcl  Port buffers, design rules, setup repair, legal placement
# ============================================================================

source flow/common.tcl
load_stage 5_global_place

estimate_parasitics -placement

# Port buffers
buffer_ports

# Ties beside their loads
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Slew, capacitance and fan-out
repair_design

# Setup at the slow corner, before the clock tree. Legalizing moves repair buffers that
# global placement left over the partitions and SRAMs by up to 60 um, which cost the top
# 50 ps, so the repair runs again on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place
