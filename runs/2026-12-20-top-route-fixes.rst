Top: the global route's overflow read by cause, and its fixes
=============================================================

The last top record left 9,404 of overflow after ten congestion iterations,
with setup at -342.7 ps on global-route parasitics. This record reads that
route's congestion report by region and by net, puts one fix against each
cause, and judges them by global route on the placed top.

Causes
------

The 7,199 overflowed gcells of the report, by region (overflow summed):

.. list-table::
   :header-rows: 1

   * - region
     - horizontal
     - of it on gcells of no capacity
     - vertical
   * - strip
     - 2,916
     - 0
     - 0
   * - lower row of tiles
     - 3,804
     - 3,531
     - 314
   * - spine
     - 1,741
     - 0
     - 7
   * - upper row of tiles
     - 435
     - 435
     - 0

Over a tile no horizontal layer is left (M2, M4 and M6 are obstructed, M8
carries no signal), so horizontal overflow there is a wire that had to jog
sideways over a tile. Three causes put wires there:

1. The global router halves M7 over every tile. It takes M7 for a transition
   layer, since its default via is wide for its 64 nm pitch, and halves the
   capacity of such a layer wherever the layer below is obstructed: over the
   tiles' M6. The resource table lost 1,184,863 of M7's 3,505,666 to the
   tiles (53% of their area). Under the vector pins each column needs about
   9.3 links a micron (both rows' ``vec_*`` links) against 6.9 M7 tracks a
   micron in the router's model, so links spread to neighbouring tracks and
   jogged back over the tile. The detailed router sees the real tracks: the
   tile's abstract has no M7 shape.
2. Repeaters of long links landed over tiles and the legaliser took them to
   the nearest row, often in a channel beside the tile, from where the link
   had to jog sideways over the tile.
3. The 337 query beat and seed wires went down the 10 um centre channel from
   one buffer at its head, more than the channel holds, and spilled over the
   edges of tiles 1, 2, 5 and 6 (x 290 to 310 um: 1,903 of the overflow).

In the spine, the overflow lay over the crossbar and home queue (x 250 to
350 um, home list nets first), and in the strip under the inner columns'
vector slices, where the query bus to the outer columns passes (x 150 to 200
and 400 to 450 um).

Fixes
-----

- M7 is given back over the tiles: the top's global route doubles M7
  everywhere (layer adjustment -1.0) and halves it again by region adjustment
  wherever no tile lies below (``give_back_m7``, flow/lakeshore_gse/tiles.tcl).
  The router then reports M7 at 8,625,800, not the 3.5 million the doubling
  and halving should give; how the router adds up region adjustments was not
  traced, so the M7 figures of the resource table are not to be read as
  tracks. The overflow and the routes themselves are what was judged.
- Every cell over a tile moves straight north or south off it before
  legalisation, keeping its x (``lift_off_tiles``), after the placement
  repair. (The repair after the global route, where it was first used too,
  was dropped from the top's stage later; see below.)
- The query beats go by way of one buffer each in the strip's top row under
  the inner ends of tiles 1 and 2, beyond their last bank pin (x 260.5 to
  303.6 and 317.6 to 360.8 um), so they come down on M7 over the part of the
  lower row that no bank link crosses.
- The strip's fill drops from 0.38 to 0.32 (strip 18.90 um, was 15.66) and
  the spine's from 0.55 to 0.45 (crossbar and home queue box 157 um wide, was
  129). The die grows from 621.216 x 223.020 to 621.216 x 226.260 um.

A fourth cause showed up on the way. With the new fences, timing-driven global
placement read -3,274.3 ps: the resizer's buffers, kept by default once the
placement's overflow fell, belong to no fence, and the exclusive fences pushed
them out of the units they serve (``u_crossbar/place12947`` at x 574 um,
250 um east of the crossbar). The top's global placement now keeps the
resizer's changes virtual (``-keep_resize_below_overflow 0``); its own stage
then reads -6,882.9 ps on the unbuffered netlist (a fanout of 844 on one
inverter), and the design repair of the detailed placement stage buffers the
placed nets: -18.1 ps at place_detail.

Judged by global route
----------------------

Scratch global routes of the placed top (``place_detail``, three congestion
iterations, non-default rules off, SS):

.. list-table::
   :header-rows: 1

   * -
     - old placement, M7 given back
     - new placement, M7 as the router sets it
     - new placement, M7 given back
   * - M2
     - 9,560
     - 1,101
     - 614
   * - M3
     - 2
     - 1,269
     - 8
   * - M4
     - 2,688
     - 811
     - 451
   * - M5
     - 3
     - 6,012
     - 5
   * - M6
     - 5,079
     - 1,834
     - 1,611
   * - M7
     - 24
     - 2,217
     - 32
   * - total
     - 17,356
     - 13,244
     - 2,721
   * - setup WNS on its parasitics (ps)
     - -161.0
     - -84.0
     - -85.1

In the last run the overflow left lies at x 275 to 325 um: over the edges of
the tiles beside the centre channel in both rows (528 and 914, gcells of no
capacity) and in the spine's centre (1,059, home list and crossbar nets).

The committed flow
------------------

``make build/lakeshore_gse/route_detail.odb NUM_THREADS=13`` then ran the top
from its floorplan with the scripts of commit 59d1bac and the tile's views
after its threshold swaps:

.. code-block:: text

   place_detail: setup WNS -18.1 TNS -18.1 hold WNS 31.5 ps, area 90409 um2, utilisation 65.2%
   cts_tree: setup WNS -192.8 TNS -42372.4 hold WNS -83.3 ps, area 90790 um2, utilisation 65.4%
   cts: setup WNS -80.0 TNS -6840.4 hold WNS -36.6 ps, area 91312 um2, utilisation 65.8%
   tile scan inputs: 673 delay cells
   hold_shift: setup WNS 3.1 TNS 0.0 hold WNS 4.0 ps, area 91535 um2, utilisation 66.0%
   Total         15889416       2883134           18.14%            15 /  9 / 4301
   route_global: setup WNS -291.3 TNS -180798.0 hold WNS -118.6 ps, area 91535 um2, utilisation 66.0%

After the tree the worst paths end on the crossbar's clock-gate enables again
(``u_crossbar/g_source[4].u_ingress.u_tail_gate.u_icg``, -80.0 ps, from
source 7's ``head_valid``): with the spine's box 157 um wide instead of 129,
the allocator's wires are longer than in the last record's run (-26.6 ps).

Global route, ten congestion iterations: 4,301 of overflow (M6 3,196, M4 523,
M2 501), against 9,404 in the last record. What is left lies at x 275 to
325 um: over the tiles' edges beside the centre channel in both rows (1,544
and 1,287, gcells of no capacity; ``msg_out_data`` of tiles 1 and 5, the
crossbar's output clocks, the root of the core tree) and in the spine over
the home list (1,132). The spine's horizontal tracks there are the next
limit: a taller spine is the next fix to try.

The repair on global-route parasitics (the shared stage's, with the router in
incremental mode) showed no progress in 15 minutes on the first of 72,381
nets, as in the last record's run (75 minutes unfinished), and was stopped.
The top's global route now saves the database as the router leaves it.

The placement picture (runs/top-placed.png, this run's ``place_detail``)
shows the home queue (17,599 cells of its list alone) filling the west half of
the spine's centre box, over the inner ends of tiles 1 and 5, where those
tiles' message and candidate pins meet the spine, and the crossbar the east
half. The crossbar's links to tiles 1 and 5 cross the home queue, which is
where the spine's overflow lies; giving the two units boxes of their own
(crossbar at the centre, the home list beside it) is a fix to weigh with a
taller spine.

Detailed route
--------------

The detailed route of this database (13 threads) took 1 h 24 min for two
passes and was stopped at the session's landing, unfinished:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48389.
   [INFO DRT-0267] cpu time = 07:07:39, elapsed time = 00:39:26, memory = 21376.62 (MB), peak = 25201.55 (MB)
   [INFO DRT-0199]   Number of violations = 15335.
   [INFO DRT-0267] cpu time = 08:57:34, elapsed time = 00:45:24, memory = 22205.18 (MB), peak = 26839.13 (MB)

Where the violations lie was not read (the router writes its report at the
end). Not run: the routed ECO, final files, GDS, sign-off.
