The top routed on the routed tile's views
========================================

The session of 2026-12-25 took the top, built on the routed tile's views with the flow of commit
4e76939 to its global route (runs/2026-12-24-crossbar-second-placement.rst), through its
detailed route and its routed ECO. Figures are from the flow's stage logs and reports under
``build/`` (not committed), from the detailed router's per-pass reports, and from scratch sessions
on that build folder (scripts not committed, named by what they ran). The flow's stages ran on 13
threads, the scratch sessions on 2 to 8.

The stages before the global route
----------------------------------

From the stages' reports: detailed placement +3.3 ps; the tree stage +0.3 ps, hold -36.8 ps at FF,
with 0 of 3,957 port registers more than 41.7 ps from their clock's mean in func and capture
(worst +30.6 ps at SS, +38.3 ps at FF) and 0 of 3,986 of ``scan_clk0`` in shift mode; the top's
9,684 core registers 506.1 to 600.4 ps at SS (spread 94.4 ps: each unit within 9.1 to 41.6 ps,
the 127 registers outside the units over the whole 94.4 ps); shift-mode hold +4.0 ps after its
repair (-84.7 ps before); the scan-enable view +28.1 ps of setup and +32.8 ps of hold.

The overflow at the south tiles' lower edge
-------------------------------------------

The build's global route stored usage over capacity on M5 in 160 gcells (174 in all), every one of
them in the one row of gcells from 19.95 to 20.52 um, and most of the difference in M7's overflow
against the build on the early views lies in the same row (1,756 against 131 in the 10 um band
from y = 10 um). The south tiles' lower edge is at 20.016 um. The routed tile's abstract
obstructs M1 to M6 from 0.445 um above it, that is from 20.461 um, inside that row; the early
abstract did so from 1.057 um, in the row above. The tile has no pin on that edge: all its M5
pins face the spine, so every top net from the south strip to a south tile's pins, or across the
tiles to the spine, climbs to M7 in the strip and crosses that row.

Stored capacity and usage of the row, against its neighbours (usage/capacity summed over the row):

.. list-table::
   :header-rows: 1

   * - row (um)
     - routed views: M5
     - routed views: M7
     - early views: M7
   * - 19.38
     - 5,291 / 13,068
     - 11,761 / 18,739
     - 12,540 / 18,739
   * - 19.95
     - 13,037 / 13,068 (174 over)
     - 11,291 / 10,044 (1,756 over)
     - 11,201 / 18,467
   * - 20.52
     - 12,863 / 13,068
     - 5,104 / 10,585
     - 6,018 / 10,585

The router halves M7 wherever the layer below is obstructed, and the obstruction now reaches into
the row, so the row's M7 capacity fell to that of a row over the tiles while it still carries the
strip's traffic, and M5 there counts as blocked. Two scratch first routes of the build's
shift-hold database (the stage's layers, adjustments and blockages):

- the tiles' boxes in ``give_back_m7`` widened to whole gcells, so that the row is treated as the
  tiles' for M7: 1,373 of overflow (M5 163, M7 1,204) against 1,382; the row's M7 capacity stayed
  at 10,044. The router's own halving, not the region adjustments, sets it.
- a region adjustment that would double M7 in the row: refused (STA-0572, an adjustment must be
  positive).

The row is not full on the wafer: the tile's obstruction leaves 20.016 to 20.461 um open, and
below the tile's edge the row holds no cell (the strip's rows end 1.54 um below it), only the
top's straps and the wires that climb to M7. The detailed route was therefore started on this
global route, to be judged by its own passes.

The detailed route
------------------

``make top-route`` (13 threads): 37,948 violations after the first pass (38,019 on the early
views), 9,063, 7,341, 349, 49, 8, then 6 to 8 for sixteen passes, 5, and 2 from the thirty-ninth
pass to the last; the router ended by itself after 53 passes in 1 h 3 min. The two left are
shorts on M6 at tile 0's east edge (x 153.27 to 154.46 um, y 43.5 um), with the tile's
obstruction and with VDD, on one net, ``net27983``: a repair buffer's output in the spine at
x 153.6 um, just above the tile's north-east corner, into a buffer in the south strip under tile 1.
Its global route went down on M7 over tile 0, west of the M7 band that the stage blocks along the
tile's short edge while the router runs, and east across the tile's edge on M6 at y 48.5 um, in
the tile's obstruction: one of the final route's 3 of overflow on M6. None of the violations lies
in the row of the M5 overflow.

- A scratch incremental global route of the net alone (its wires taken off, one pin disconnected
  and connected again) gave the same guide, as on the density build.
- The net's guide mended by hand: east on M6 in the spine's row to the channel between tiles 0
  and 1, down the channel on M7 (the global route left 5 of 18 tracks a gcell free there at that
  height) and on along its old guide in the strip. A scratch incremental detailed route of the
  net alone along it was stopped unfinished in its first pass after 30 minutes, with 48
  violations counted at 70% of the pass; where they lay was not read.

The mend went into the flow (commit cfdb706): ``flow/lakeshore_gse/guide_mends.tcl`` lists it,
the routed ECO's apply session applies it before it routes every net of the top again along the
database's guides, and ``route_detail_check.tcl`` lets a violation pass only where every net that
it names is mended (``make top-route-check-test``: a report with an unmended net and one with an
unreadable line fail, one with mended nets alone passes). The apply session refuses a new route
with any violation.

The routed ECO
--------------

``make top-route-eco`` (13 threads). The analysis session read setup +5.2 ps after 2,449
threshold swaps and hold -69.0 ps at FF in func on the flow's extraction of the detailed route;
the shift session added 738 buffers in front of SI pins and 129 swaps. The apply session mended
the guide, applied the swaps, put in 1,442 buffers on 1,123 nets for 1,129 slew and 4
capacitance misses (and 14 more in four rounds on single drivers, two of which stayed over), and
2,103 hold buffers for 1,537 endpoints, which left hold +8.0 ps and setup -32.9 ps on the
extracted wires and the changed nets' estimates. It then routed every net of the top again along
the guides.

That detailed route converged more slowly than the stage's own: 51,200 violations after its
first pass (37,948 in the stage), 17,300, 13,404, 3,456, 2,866, 2,668, 2,476, 2,304, 2,114,
2,067, 1,006, 732, 449, 293, 234, 192, 188, 315, 78, 44, then 42 to 12 over passes 21 to 33, and
8 from the thirty-fourth pass to the forty-second. It was stopped there, after about 2 h 43 min,
so that the session could land; the routed ECO saved no database, and its per-mode hold
sessions, the final stage, GDS, views and sign-off did not run.

The 8 left all lie at tiles' side edges, on M6 (6) and M4 (2): shorts of 0.15 to 0.28 um into
the obstruction at tile 2's east edge (x = 460.87 um) on four nets that the repair created, one at
tile 3's east edge, and spacing misses of at most 0.06 um against tile 0's west edge on two of the
tile's own data nets (``tile_vec_data[12]``, ``tile_vec_data[1049]``). Each lies inside the
gcell column that the tile's edge cuts (tile 2's east edge at 460.872 um in the column from 460.56
to 461.13 um, tile 3's at 614.088 um in 613.89 to 614.46 um, tile 0's west edge at 13.2 um in
13.11 to 13.68 um). Their guides, from the apply session's incremental global route, were not
saved. A scratch global route of the apply session's placement (saved by a copy of the apply
script just before its route; the global router then routes the nets without wires, around the
wires of every other net, with the apply session's layer settings) left 434 of overflow (M4 127,
M6 82, M7 28, M5 10), and 423 with the M7 bands at the tiles' short edges blocked as in the
global route stage. So the repair's new nets go into the new detailed route with guides that
overflow, while every other net keeps the guide of the stage's global route; where that overflow
lies was not read.

After the sixth pass, 1,618 of the 2,668 violations lay in one 25 um square and 2,212 within
x = 150 to 200 um, all at y = 0 to 5 um: the die's lower edge under bank ports 1 and 5, where the
bank array's inputs enter. A scratch session that ran the apply session's script up to its route
and saved the placement shows why: in the box x = 160 to 200 um, y = 0 to 6 um, the hold repair
added 557 buffers to the 300 already there (939 cells and 4,099 pins before, 1,496 cells and
6,327 pins after, 26 pins per um2 over the rows), against 35 added in the same box under bank
ports 2 and 6 (x = 400 to 440 um). Traced back through the hold and input buffers, every one of
the 557 lies on a path from a bank input port (``bank_vec_data`` 551, ``bank_vec_last`` 4,
``bank_vec_valid`` 2): the functional inputs' hold at FF, whose port budgets count from the mean
clock arrival (an open item of the README).

The flow's mend of ``net27983`` could not be judged: the route that carried it did not end.
The apply session without the repair, which a stopped route leads to, routes nothing, so it now
leaves the mend out and the net keeps its wires (flow/lakeshore_gse/route_eco.tcl); before that
change it would have left the net without wires.

Pictures
--------

``runs/top-placed.png`` and ``runs/top-congestion.png`` are of this build's detailed placement and
global route (``make runs/top-placed.png runs/top-congestion.png``).

What comes next
---------------

- The global route: a tile's edge that cuts a gcell leaves that gcell's layers below M7 counted as
  blocked, with the strip's climb to M7 in it at the lower edge, and wires that end in it at the
  side edges, which the detailed router then leaves inside the obstruction. The tiles' placement
  on the gcell grid, or blockages that the global router reads as whole gcells, are the
  candidates, to be judged at the global route and by the detailed route's last passes.
- The routed ECO's guides: its apply session takes every wire off before its new detailed route,
  so a full global route of the whole top at that point, with the stage's settings, would give
  every net a guide routed together, in place of the incremental route's overflowing guides for
  the repair's nets. A scratch session did that on the saved placement (every wire taken off,
  ``set_top_routing_resources`` and the M7 bands, 4 threads): 1,374 of overflow against the
  incremental route's 434, but 781 of its 786 congested gcells lie in the row at y = 19.95 um
  above (M5 158, M7 1,203). Outside it (M3 6, M4 1, M6 6) lie four horizontal gcells of capacity
  0 over tiles, each with one or two nets on it: two at x = 152.8 to 153.9 um, y = 58.7 um by tile
  0's east edge (``u_ring_node/net21281``), near where ``net27983``'s guide crossed, one in tile
  0's middle (``tile_adj_data[7]`` and ``[8]``) and one over tile 1 (``tile_vec_data[370]`` and
  ``[371]``), and one vertical gcell at tile 5's edge that faces the spine. A guide that runs
  horizontally below M7 inside a tile is what ``net27983``'s was, so the global route itself has
  to refuse that before a new detailed route can end clean. Not yet tried in the flow. The same
  scratch route with 50 congestion iterations in place of 10, to see whether more negotiation
  clears those gcells, was stopped in its twenty-fourth extra iteration after 23 minutes, so that
  the session could land; it gave no figure.
- The hold buffers on the bank inputs: 557 in the bottom rows under bank ports 1 and 5. Their
  count follows from the port budgets, which count from the mean clock arrival (the functional
  inputs' hold in the README); where they go follows from the repair, which puts them next to the
  input buffers at the die's edge.
- The routed ECO, its hold sessions, final stage, GDS, views and the top's sign-off with both
  loads, about 5 hours a load on the recorded build.
