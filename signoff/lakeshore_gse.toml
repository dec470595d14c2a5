include = ["signoff/lakeshore_gse.limits.toml", "signoff/lakeshore_gse.$load.toml", "signoff/lakeshore_gse.coverage.toml"]
name = "lakeshore_gse-$load"
design = "designs/lakeshore_gse.json"
patience = 4

# LOAD
# The functional workload by default; -D load=shift gives the shift-load variant.
[vars]
load = "func"
# The tile's views; an early check may point them at a provisional copy.
tile_views = "build/gse_tile"

[files]
synth = "build/lakeshore_gse/synth.v"
odb = "build/lakeshore_gse/final.odb"
gds = "build/lakeshore_gse/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lakeshore_gse.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lakeshore_gse.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lakeshore_gse.shift.sdc"]

# HARDENED TILE
# Eight copies of the tile, by its abstract, its routed GDS and its timing model
# of each corner, all from the tile's own build. Its RTL stays in the design.
[[macro]]
name = "gse_tile"
lef = "$tile_views/gse_tile.lef"
gds = "build/gse_tile/final.gds"
lib = { slow = "$tile_views/gse_tile_SS.lib", typical = "$tile_views/gse_tile_TT.lib", fast = "$tile_views/gse_tile_FF.lib" }

# SCAN
# The flow swaps every flop for a scan flop with its enable on scan_en and
# stitches the chains to the scan ports, which the RTL declares with outputs
# tied low. Equivalence holds scan_en low, the functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a chain passes from one clock tree branch to another"

# RESETS
# The ring reset goes to each tile's ring_rst_n pin as it comes, and each tile
# synchronises it in its own ring domain (the tile's sign-off configuration
# lists that input).
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_tile*.ring_rst_n"]
modes = ["func"]
reason = "each tile synchronises its ring reset in its own ring domain"

# Both resets are asynchronous at the ports and enter two-stage synchronisers
# in their own domain (specification, Resets).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset passes a two-stage synchroniser in its own domain"

# In test mode the synchronisers are bypassed, so the tester drives each reset
# from its port as a synchronous input.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test mode bypasses the reset synchronisers, so reset comes straight from the port"

# SCAN OUTPUTS
# In func and capture modes the last flop of each of the top's chains runs on
# core_clk or ring_clk, while scan_out is timed against the stopped scan phase.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "scan_out carries data only in shift mode, where the chain's last flop runs on the scan phase too"

# RING AND CORE
# The top's ring node moves configuration words from ring_clk to core_clk and
# status words back by toggle handshakes, with a level exchange for resets
# (specification, Crossings). Every toggle and level leaves a flop and enters a
# two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*reset_report$*", "u_ring_node*reset_acknowledge$*", "u_ring_node*reset_demand$*",
        "u_ring_node*status_request$*", "u_ring_node*status_acknowledge$*"]
reason = "toggle and level handshake between ring_clk and core_clk"

# The words themselves are held while a toggle is in flight, and the receiving
# register loads only on a transfer that the synchronised toggle shows.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node*status_hold*"]
reason = "held words, loaded on the synchronised toggle of their own handshake"

# TILE PINS
# The tile's timing model times each of its pins against both its functional
# clock and its scan phase, since its clock multiplexers are inside the model.
# In func and capture scan_en is low and the multiplexers pass core_clk and
# ring_clk, so a path between a top register and a tile pin of the same
# functional clock is timed as such. Each entry below names the registers and
# pins of one functional clock, so that any other pairing at a tile pin is
# judged. The counts are per mode, from the top linked with the tile's early
# views, and are the same for the synthesised and the placed top. Last, so that
# every entry above takes its own first.

# Core pins from the bank slices, the crossbar's outputs, the home queue and
# the tile reset pipeline, all on core_clk (3,512 paths).
[[crossing]]
scheme = "other"
from = ["g_bank[*].u_bank_port.*", "u_crossbar.*", "u_home_queue.*", "u_reset_ctrl.tile_rst_n_q"]
to = ["u_tile*.vec_*", "u_tile*.adj_*", "u_tile*.msg_*", "u_tile*.cand_*", "u_tile*.home_bound", "u_tile*.core_rst_n"]
modes = ["func", "capture"]
reason = "the tile's model adds its scan phase to its core_clk pins, and in func and capture these registers and pins are both on core_clk"

# Ring pins from the ring node's output registers and from the previous tile's
# ring pins, all on ring_clk (119 paths). A tile's ring pins drive only the next
# tile and the ring_out ports. Tiles 3 and 4 share a scan phase, so their link
# is no crossing.
[[crossing]]
scheme = "other"
from = ["u_ring_node.ring_out_valid", "u_ring_node.ring_out_data", "u_tile*.ring_out_*"]
to = ["u_tile*.ring_in_*"]
modes = ["func", "capture"]
reason = "the tile's model adds its scan phase to its ring_clk pins, and in func and capture both ends of each ring link are on ring_clk"

# Core pins into the bank slices, the crossbar's ingress, the home queue's merge
# and the sequencer's idle register, all on core_clk (2,832 paths).
[[crossing]]
scheme = "other"
from = ["u_tile*.vec_*", "u_tile*.adj_*", "u_tile*.msg_*", "u_tile*.cand_*", "u_tile*.tile_idle"]
to = ["g_bank[*].u_bank_port.*", "u_crossbar.*", "u_home_queue.*", "u_query_bcast.*"]
modes = ["func", "capture"]
reason = "the tile's model adds its scan phase to its core_clk pins, and in func and capture these pins and registers are both on core_clk"

# Scan inputs straight from the scan_in ports, which the bound between the
# functional clocks and the shift phases makes asynchronous here (64 paths).
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func", "capture"]
reason = "scan_in carries data only in shift mode, where each tile's chains run on the phase that its scan_in ports are timed against"

# RELEASE FAULTS
# A ring_clk register of the top gates one of tile 3's core_clk pins, a path
# that the tile pin entries must leave unlisted. Crossings need no layout, so
# the copy's top is only synthesised and linked with the tile's views. That
# netlist has none of the top's own chains, so the scan_out entry matches
# nothing and shift mode is searched too. The fault therefore names the one
# item that it must fail.
[[fault]]
name = "ring_valid_into_core_pin"
patch = "tests/faults/ring_valid_into_core_pin.patch"
build = "sh tests/faults/top_linked.sh"
fails = "crossings:unlisted/func"
release = true
