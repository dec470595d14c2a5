include = ["signoff/gse_tile.limits.toml", "signoff/gse_tile.$load.toml"]
name = "gse_tile-$load"
design = "designs/gse_tile.json"

# LOAD
# The functional workload by default; -D load=shift gives the shift-load variant.
[vars]
load = "func"

[files]
synth = "build/gse_tile/synth.v"
odb = "build/gse_tile/final.odb"
gds = "build/gse_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gse_tile.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gse_tile.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_tile.shift.sdc"]

# PORT BUDGETS
# Derived from the top's paths in the specification, section Timing budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# bank responses, from the one-entry slices at the south edge
[[timing.port]]
name = ["vec_valid", "vec_last", "vec_query", "vec_data*", "adj_valid", "adj_last", "adj_mask*", "adj_data*"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["vec_ready", "adj_ready"]
output_ns = [0.0, 0.60]

# bank requests
[[timing.port]]
name = ["vec_req_valid", "vec_req_vertex*", "adj_req_valid", "adj_req_vertex*"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["vec_req_ready", "adj_req_ready"]
input_ns = [0.0, 0.50]

# walk steps in, home bound and the core reset, from the spine
[[timing.port]]
name = ["msg_in_valid", "msg_in_data*", "home_bound*", "core_rst_n"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["msg_in_ready"]
output_ns = [0.0, 0.60]

# walk steps and candidates out, to the spine
[[timing.port]]
name = ["msg_out_valid", "msg_out_data*", "cand_valid", "cand_data*", "tile_idle"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["msg_out_ready", "cand_ready"]
input_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan, against the tile's own shift phase
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN
# The flow swaps every flop for a scan flop with its enable on scan_en and
# stitches the chains to the scan ports, which the RTL declares with outputs
# tied low. Equivalence holds scan_en low, the functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a chain passes from one clock tree branch to another"

# RESETS
# The ring reset enters a two-stage synchroniser in the ring domain. The core
# reset is a synchronous input of the tile, timed against core_clk and registered
# once, so it is no crossing.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset passes a two-stage synchroniser in the ring domain"

# In test mode the synchroniser is bypassed, so the tester drives the ring reset
# from its port as a synchronous input.
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["capture", "shift"]
reason = "test mode bypasses the ring reset synchroniser, so reset comes straight from the port"

# SCAN OUTPUTS
# In func and capture modes the last flop of each chain runs on core_clk or
# ring_clk, while scan_out is timed against the stopped scan phase.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "scan_out carries data only in shift mode, where the chain's last flop runs on the scan clock too"

# RING AND CORE
# The ring node moves configuration words from ring_clk to core_clk and status
# words back by toggle handshakes, with a level exchange for resets. Every toggle
# and level leaves a flop and enters a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*reset_report$*", "u_ring_node*reset_acknowledge$*", "u_ring_node*reset_demand$*",
        "u_ring_node*status_request$*", "u_ring_node*status_acknowledge$*",
        "u_ring_node*config_request$*", "u_ring_node*config_acknowledge$*"]
reason = "toggle and level handshake between ring_clk and core_clk"

# The words themselves are held while a toggle is in flight, and the receiving
# register loads only on a transfer that the synchronised toggle shows.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node*status_hold*", "u_ring_node*config_hold*"]
reason = "held words, loaded on the synchronised toggle of their own handshake"

# RELEASE FAULTS
# The project's own scan checks, each on a flow or RTL fault that sign-off's
# checks pass. The chains are stitched in the placement stage, so the copy is
# built again up to it; the flow library and the RTL are in every stage's key.
[[fault]]
name = "scan_lockup_dropped"
patch = "tests/faults/scan_lockup_dropped.patch"
build = "make tile-place NUM_THREADS=4"
command = "make scan-check-tile SCAN_TILE_DB=build/gse_tile/place_detail.odb SCAN_TILE_CHAINS=build/gse_tile/scan_chains.json"
says = "FAIL lockup latches"
needs = ["build/gse_tile/synth.v", "build/gse_tile/place_detail.odb"]
release = true

# Equivalence holds scan_en low and the benches never shift, so only the shift
# simulation sees a clock gate that passes no edge while the chains shift.
[[fault]]
name = "clock_gate_test_enable_low"
patch = "tests/faults/clock_gate_test_enable_low.patch"
build = "make tile-place NUM_THREADS=4"
command = "make scan-shift-tile SCAN_TILE_DB=build/gse_tile/place_detail.odb SCAN_TILE_CHAINS=build/gse_tile/scan_chains.json"
says = "SCAN SHIFT FAIL"
needs = ["build/gse_tile/synth.v", "build/gse_tile/place_detail.odb"]
release = true

# COMMITTED HAND-OFF VIEWS
# The small views of the tile's hand-off (the abstract, the timing model of
# each corner, the SDC of each mode and corner, the scan chain table and the spine pin
# order), copied by `make handoff-views-tile` from build/gse_tile/handoff into
# views/gse_tile, held equal to the ones that `make handoff-tile` builds.
[[rebuilt]]
committed = "views/gse_tile/gse_tile.lef"
built = "build/gse_tile/handoff/gse_tile.lef"

[[rebuilt]]
committed = "views/gse_tile/gse_tile_SS.lib"
built = "build/gse_tile/handoff/gse_tile_SS.lib"

[[rebuilt]]
committed = "views/gse_tile/gse_tile_FF.lib"
built = "build/gse_tile/handoff/gse_tile_FF.lib"

[[rebuilt]]
committed = "views/gse_tile/gse_tile_TT.lib"
built = "build/gse_tile/handoff/gse_tile_TT.lib"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.func.SS.sdc"
built = "build/gse_tile/handoff/gse_tile.func.SS.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.func.FF.sdc"
built = "build/gse_tile/handoff/gse_tile.func.FF.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.func.TT.sdc"
built = "build/gse_tile/handoff/gse_tile.func.TT.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.capture.SS.sdc"
built = "build/gse_tile/handoff/gse_tile.capture.SS.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.capture.FF.sdc"
built = "build/gse_tile/handoff/gse_tile.capture.FF.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.capture.TT.sdc"
built = "build/gse_tile/handoff/gse_tile.capture.TT.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.shift.SS.sdc"
built = "build/gse_tile/handoff/gse_tile.shift.SS.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.shift.FF.sdc"
built = "build/gse_tile/handoff/gse_tile.shift.FF.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.shift.TT.sdc"
built = "build/gse_tile/handoff/gse_tile.shift.TT.sdc"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.scan_chains.csv"
built = "build/gse_tile/handoff/gse_tile.scan_chains.csv"

[[rebuilt]]
committed = "views/gse_tile/gse_tile.pin_order.csv"
built = "build/gse_tile/handoff/gse_tile.pin_order.csv"
