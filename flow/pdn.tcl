# ============================================================================
# pdn.tcl  Power grid of the level
# ============================================================================

source flow/common.tcl
load_stage 2_floorplan

# Grid from the level settings
define_grid
pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
