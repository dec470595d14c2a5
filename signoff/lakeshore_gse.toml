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
# ring_clk, so the paths between the top's registers and the tiles' pins stay
# within one functional clock, and are timed as such. The sign-off run of this
# configuration's previous version drew 7,295 such paths in each mode, every
# one between a register and a pin of the same functional clock. Last, so that
# every entry above takes its own first.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_tile*.*"]
modes = ["func", "capture"]
reason = "the tile's model adds its scan phase to each pin's functional clock; in func and capture the tile runs on the functional clock"

[[crossing]]
scheme = "other"
from = ["u_tile*.*"]
to = ["*"]
modes = ["func", "capture"]
reason = "the tile's model adds its scan phase to each pin's functional clock; in func and capture the tile runs on the functional clock"
