# ============================================================================
# cbr_top.toml  Top-level sign-off configuration
# ============================================================================

# The supply feed points are the bumps on the M9 straps, which the power grid stage
# finds on the layout and writes beside it
include = ["signoff/cbr_top.limits.toml", "$build/supply_sources.toml"]
design  = "designs/cbr_top.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbr_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The scan ports carry nothing in functional mode, but the last register of each chain
# still reaches its scan output. They get all but 0.1 ns of the cycle there.
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.10]
output_ns = [0.0, 0.10]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models OR each write into the stored word, and the 64x28 ships none, so
# the project's own stand in. The partition's SRAMs are named at both levels.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The partition is a hardened block, read by its abstract and one timing view a corner.
# Its views are those of the routed partition; an early run of the placed top takes
# those of the placed one (-D views=6_detail_place). Its own sign-off run lies in
# part_signoff.
[[macro]]
name   = "cbr_part"
lef    = "$part/views/cbr_part.lef"
gds    = "$part/10_final.gds"
lib    = { slow = "$part/views/$views/cbr_part_SS.lib", typical = "$part/views/$views/cbr_part_TT.lib", fast = "$part/views/$views/cbr_part_FF.lib" }
report = "$part_signoff/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous. The core reset enters a three-stage synchronizer on
# clk, and the ring reset a two-stage one on ring_clk and a three-stage one on clk, which
# holds the core side of the write handshake. Test modes hold the domains on one clock,
# so these entries are functional.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "core reset pin into the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.u_sync.stage", "u_ring.u_ring_reset_core_sync.u_sync.stage"]
modes  = ["func"]
reason = "ring reset pin into the ring_clk reset synchronizer and into the clk one that holds the write receiver"

# The synchronized core reset also reaches the ring stop, which reports the core as in
# reset, through a synchronizer in the ring_clk domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_east.rst_n"]
to     = ["u_ring.u_stop.u_core_reset_sync.stage"]
reason = "core reset state, a level, into the ring stop"

# Register ring transfers: a four-phase request and acknowledge, each through a
# two-stage synchronizer, and words held steady from the request until the
# acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_status_handshake.request", "u_ring.u_status_handshake.acknowledge",
          "u_ring.u_write_handshake.request", "u_ring.u_write_handshake.acknowledge"]
reason = "four-phase handshake levels"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_core.status_held"]
to     = ["u_ring.u_stop.status_copy"]
reason = "status words held in the clk domain while the status request is up, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_stop.write_held"]
to     = ["u_ring.u_core.write_received"]
reason = "ring writes held in the ring_clk domain while the write request is up, taken on the synchronized request"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Build folders are variables, so that a run of other folders can be judged
# (-D build=FOLDER -D part=FOLDER).
[vars]
build        = "build/cbr_top"
part         = "build/cbr_part"
views        = "10_final"
part_signoff = "build/signoff/cbr_part"

[files]
synth = "$build/1_synth.v"
def   = "$build/10_final.def"
gds   = "$build/10_final.gds"
