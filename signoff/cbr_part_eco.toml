# ============================================================================
# cbr_part_eco.toml  Partition ECO sign-off configuration
# ============================================================================

include = "signoff/cbr_part.limits.toml"
design  = "build/cbr_part_eco/design/cbr_part.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cbr_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbr_part.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every channel is registered at the pin on both sides. The partition keeps 40% of the
# period for its side of a port and leaves 60% (0.4444 ns) to the top's wire.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models OR each write into the stored word, so the project's own stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The partition's power comes from the top's bench, whose tracker SRAMs need a model too
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The ECO starts from the signed-off partition and keeps its outline, pins and ports,
# so the top's floorplan and budgets stand.
[frozen]
start  = "build/cbr_part/10_final.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "the fetch fence is added inside the placed and routed partition"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The ECO's design file names the patched copy of the RTL and bench in the build
# folder, which make writes from the patches in eco/.
[vars]
build = "build/cbr_part_eco"

[files]
synth = "$build/1_synth.v"
def   = "$build/10_final.def"
gds   = "$build/10_final.gds"
