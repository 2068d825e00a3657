# ============================================================================
# cbr_flat.sdc  Partition SRAM derates for flat timing of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# Read after a mode's top-level constraints wherever the partitions are timed by their
# netlists. The top alone times them by their views, which carry these derates from the
# partition's own constraints, and holds no such cell, so the lines stand apart.
set typical_only_part [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_part
set_timing_derate -late  -cell_delay 1.10 $typical_only_part
