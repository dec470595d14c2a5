The tile's routed ECO with a new detailed route, and no second repair
=====================================================================

The tile was built again from its global route in the third session of
2026-12-22 (commits c2a4e4c to 093bbfb, 8 threads), on the second 2026-12-22
build's synthesis, placement and tree, which the changes below do not touch.
Records and pending rows call it "the third 2026-12-22 build". Figures are
from the stage logs and reports under ``build/gse_tile`` (not committed), from
scratch sessions on copies of the second build's databases under
``build/probe`` (not committed), and from the tile's whole sign-off runs named
at the end.

No second repair at global route
--------------------------------

The second build repaired setup and hold a second time on complete routes and
routed every net again; setup went from +13.2 ps to -48.9 ps, and -84.2 ps after
detailed routing (runs/2026-12-22-global-route-complete.rst). That second repair
is gone from ``flow/route_global.tcl``: the first repair is followed by the full
route alone. The stage's figures are those of the second build before its
second repair, as the stage is deterministic with its thread count pinned:

.. list-table::
   :header-rows: 1

   * - stage (flow's view, SS and FF)
     - setup WNS
     - hold WNS at FF
   * - global route, before the repair
     - -42.8 ps
     - -9.4 ps
   * - global route, after the repair and the full route
     - +13.2 ps
     - -7.6 ps
   * - detailed route (0 violations after eight passes, 1 h 6 min)
     - -2.6 ps
     - -8.0 ps
   * - after the functional threshold swaps
     - +6.4 ps
     - -8.0 ps (the hold pass was undone: it took setup under zero)
   * - after the shift-mode swaps (1,362 cells slower)
     - +6.4 ps
     - -0.8 ps
   * - after the routed ECO's repair, estimates on the changed nets
     - -9.2 ps
     - +8.0 ps
   * - after the ECO's new detailed route (extracted)
     - +0.8 ps
     - +5.2 ps
   * - after the late setup swaps (13 cells), the final database
     - +9.6 ps
     - +5.2 ps

The detailed route went 15,310, 3,412, 2,911, 192, 23, 15, 7 and 0 violations
after its passes; the second build's, from the twice-repaired global route,
had read -84.2 ps of setup after it.

DRT-1231 in the routed ECO's detailed route
-------------------------------------------

The routed ECO's incremental detailed route had stopped with DRT-1231 (a pin
without an access point) on pins that the ECO did not touch, on both earlier
2026-12-22 builds. A copy of the second build's routed database, its swaps and
its extraction was run through the apply stage again, with a retry of the
route in a fresh session (``flow/eco_session.sh``, ``flow/route_eco_retry.tcl``:
the stopped pin's net loses its wires, the database is saved, and a new
session routes every unrouted net along the guides that the database keeps):

- the apply session (15 slew buffers) stopped as before, at 40% of the first
  pass, on ``u_visited_filter/bits[463]``'s SE pin (a net of the scan enable's
  buffer tree);
- the fresh session passed that point and stopped at 90% of its first pass on
  another SE pin, ``u_expander/decide_vertex1[22]``. Neither flop nor any of
  their neighbours had been swapped or moved; the router's pin access had
  found access points for every pin (``#stdCellPinNoAp = 0``) before each
  route. The first pass of each of these incremental routes reported hundreds
  of violations across the tile (440 to 907), so the router was routing far
  more than the changed nets. The cause inside the router was not found.

A fresh-session retry therefore does not converge on this tile: each session
meets a new pin. The tile's routed ECO now takes the other way that the
sign-off notes name: every signal net loses its wires, the guides stay, and the
router routes the whole tile again (``route_eco_reroute all`` in
``flow/gse_tile/route_eco.tcl``). The same copy of the second build passed its
first pass that way without DRT-1231 (16,232 violations after it; the session
was then stopped to free the machine). On this build the apply session's new
route ended clean: 15,669, 3,310, 3,070, 236, 16 and 0 violations, about 55
minutes on 8 threads, with no DRT-1231. The fresh-session retry stays in the
flow for the top, whose routed hold sessions use the incremental route.

Hold buffers and setup swaps on the routed wires
------------------------------------------------

Since the ECO now routes the tile again anyway, the apply session also
repairs the functional mode's hold with buffers, up to 8 ps at SS and FF on
the flow's extraction (``route_eco_hold_repair``, ``routed_hold_margin``), before
the route: 47 hold buffers, and 6 slew buffers for the 4 drivers within 5% of
the slew limit. The functional mode times the tile's scan steps into SI pins
too, which were the worst hold paths at global route. The hold buffers took
setup to -9.2 ps on the estimates of the changed nets; extracted after the new
route it read +0.8 ps. A new stage, ``route_late`` (``flow/route_late.tcl``,
``flow/route_late_apply.tcl``), extracts the new wires and gives faster
flavours to the combinational cells of the paths within 5 ps of missing setup
at SS (registers and hold buffers keep theirs, so that no scan step loses hold
in shift mode, which the stage does not time), and undoes a pass that takes
hold under the margin: 13 cells, setup +9.6 ps, hold +5.2 ps at FF.

Not run or not read
-------------------

- The incremental route's DRT-1231 was not traced into the router; the
  fresh-session retry was seen to stop again once, on the copy of the second
  build, and not three times.
- The full route moves every wire, so the routed ECO's threshold swaps were
  chosen on wires that no longer exist; the late swaps and sign-off read the
  new ones. Shift-mode hold after the new route is read by sign-off only.

Sign-off
--------

``signoff run signoff/gse_tile.toml -D load=func -j 4 --record`` and the same with
``-D load=shift``, side by side, at commit 4908b54 and again at 9668222 (about 17 minutes
each). At 4908b54 both read SIGNOFF FAIL with every check passing but slack and electrical,
which failed only because their pending rows had nothing left under them; with those rows
removed, at 9668222 both read SIGNOFF PASS (28 checks passed; frozen, macros, antenna, levels,
faults and record not applicable). The runs include the new ``rebuilt`` check of the committed
views under ``views/gse_tile`` (9 of 9 equal to ``make handoff-tile``'s).

.. list-table::
   :header-rows: 1

   * - figure
     - functional load
     - shift load
   * - setup WNS at SS (func, capture)
     - +9.6 ps
     - the same
   * - hold WNS at FF: func and capture; shift
     - +5.8 ps; +3.1 ps (``scan_in[0]`` into ``msg_in_data_q[35]``'s SI pin)
     - the same
   * - pins over the slew or capacitance limit
     - none
     - none
   * - router and DRC violations
     - 0 and 0 (DRC on 36 of 120 windows)
     - the same
   * - drop, VDD and VSS
     - 0.210% and 0.259% (1.81 mV)
     - 0.041% and 0.038%
   * - power at TT
     - 18.58 mW
     - 5.84 mW
   * - die, placed cells, utilisation
     - 10,221.9 um2 (141.264 x 72.36 um), 41,951, 64.9%
     - the same

On the final database the scan chain check (8 chains traced on ``scan_clk``) and the shift
simulation (8 chains of 981 to 982 flops, 0 wrong bits) pass; ``make tile-latency`` puts the
routed tile's clock insertion within 3.0 ps (``core_clk``), 0.6 ps (``ring_clk``) and 7.2 ps
(``scan_clk``, SS) of the early views'. The SLVT share script counts a level's share only with the
top's database beside it, so it was not run on this build.

The shift-mode hold at FF is 1.9 ps short of the 5 ps that flat timing of the cluster needs.
The routed ECO repairs the functional mode's hold only, and the functional mode does not time
the scan inputs, whose hold comes from the shift-mode repair before global route (6 ps of margin).

The top's detailed route: where its violations fall
---------------------------------------------------

The top's keys had changed since its last build (the tile's early views were written again
after the top's floorplan of the second build), so ``make top-route`` (10 threads) placed and
routed the top again, from the floorplan on, with the detailed route's report after every pass
that its stage had left out (``flow/lakeshore_gse/route_detail.tcl``). Every stage up to global
route gave the second build's figures again: tree setup +0.1 ps and hold -33.2 ps, shift hold
+4.0 ps, global route setup -39.5 ps (TNS -14,233.7 ps) and hold -44.9 ps. The detailed route
read 49,031 violations after its first pass (23 min) and 21,603 after its second, and was then
stopped to land this session; no routed top was saved.

``scripts/drc_summary.py`` on the second pass's report (``route_detail.drc.rpt-1.rpt``, against the
global-route database):

- 21,456 of the 21,603 lie in the top's own area and 147 within 2 um of a tile's edge: the tiles'
  abstracts are not where this route struggles.
- 9,972 end-of-line keep-outs, 3,721 metal spacing, 3,558 shorts, 2,334 end-of-line spacing,
  1,358 cut spacing; M2 6,645, M3 6,011, M4 5,652, M5 1,258.
- 7,993 (37%) fall in one 25 um square, (300, 125) to (325, 150) um, and 3,899 in the square below
  it: the crossbar at the spine's centre. Those two squares hold 2,488 and 2,350 cells, all but
  53 and 80 of them the crossbar's, with 15,615 and 13,941 pins: about 25 and 22 pins per um2,
  at a cell utilisation of only 40 and 45% of the square. The tile averages 15 pins per um2.

The crossbar is the top's routing hotspot: its pins, not its cell area. Next: spread it, for
example with placement padding on the crossbar's cells or a larger fence at a lower density,
and judge the change by the first two passes' reports at the same square.

After the sign-off runs, ``flow/route_late.tcl`` was rewritten to use the shared ``swap_paths``
(commit 18945be). Run again on this build's routed ECO database, it chose the same 13 swaps, and
``make tile-gds tile-views handoff-tile`` at that commit wrote a GDS equal to the signed-off one
byte for byte and hand-off views equal to the committed ones, so the sign-off runs at 9668222
stand for it. Its undo branch, which this build did not take, has not run.
