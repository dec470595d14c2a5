The top's scan-enable tree and the crossbar's disc at global route
==================================================================

The second session of 2026-12-24 built the top again from its detailed placement with two
changes, on the build folder of the first (the tile of that build, flow of commit 24a2de0, and
its early views): a tree for ``scan_en`` (commit 8b7b451) and 22% of M4 and M6 held back above
the strip at global route (commit e2e8529). Figures are from the stage logs and reports under
``build/`` (not committed) and from scratch sessions whose scripts are not committed; each is
named below. The top's stages ran on 12 threads to global route and on 14 for the detailed route.

The scan-enable tree
--------------------

The first design repair of the placement stage drove ``scan_en``'s 9,788 loads (9,694 scan flops'
SE pins, 84 clock gates' test enables, the eight tiles' pins and the clock multiplexers' select
logic) through a chain of 40 ``BUFx24`` buffers, one after another along the rows, and the chain
reached ``u_tile3/scan_en`` 3.12 ns after the pin at SS (runs/2026-12-24-scan-enable-view.rst).
The top's ECO file of the placement stage (``flow/lakeshore_gse/eco.tcl``, SCAN ENABLE TREE) now
takes the chain's 167 buffers out and hangs the loads on a tree: loads split in halves across the
longer side of their box until a group has at most 32, a ``BUFx6f`` at each group's centre, and the
buffers split the same way, at most 16 a group, until the port buffer drives at most 16. The
stage's next design repair, with the case analysis on ``scan_en`` and ``test_mode`` lifted, puts
repeaters on its long wires.

.. code-block:: text

   scan tree of scan_en: 9788 loads, 167 chain buffers removed, buffers a level from the leaves: 512, 32, 2
   place_detail: setup WNS 3.5 TNS 0.0 hold WNS 31.6 ps, area 91246 um2, utilisation 61.9%
   cts: setup WNS -13.0 TNS -565.6 hold WNS -43.5 ps, area 92026 um2, utilisation 62.4%
   hold_shift: setup WNS 4.2 TNS 0.0 hold WNS 4.0 ps, area 92028 um2, utilisation 62.4%
   scan_enable_before: setup WNS 4.2 TNS 0.0 hold WNS -382.4 ps, area 92028 um2, utilisation 62.4%
   scan_enable: setup WNS 41.1 TNS 0.0 hold WNS 25.3 ps, area 92029 um2, utilisation 62.4%

The two ports' paths in the scan-enable stage's reports (placement parasitics, SS for setup, FF
for hold):

.. list-table::
   :header-rows: 1

   * - path
     - the chain (first build of 2026-12-24)
     - the tree, before the stage's repair
     - the tree, after it
   * - ``scan_en`` setup, worst tile pin
     - -261.8 ps (``u_tile3``)
     - +2,458.6 ps (``u_tile7``)
     - +1,952.3 ps (``u_tile7``)
   * - hold, worst
     - -404.1 ps (``u_tile4/scan_en``)
     - -382.4 ps (``u_tile1/scan_en``)
     - +25.3 ps (``test_mode`` into ``u_tile4``)

Hold at the tiles' pins is what the tile's model asks (its own clock insertion at the pin); the
stage's hold repair puts its delay there, and so took setup from +2,458.6 to +1,952.3 ps. The
stage's worst setup after the repair, +41.1 ps, is not one of the two ports' paths: it runs from
``ring_rst_n`` into tile 7's ring pin, which the view also times. The first build of the day
read the same +41.1 ps, and its record had given it as ``scan_en``'s; that record now says so.

The crossbar's disc at global route
-----------------------------------

Every violation left by the last two detailed routes lay in the crossbar's disc at the spine's
centre. From the first build's last report (``route_detail.drc.rpt-15.rpt``, 491 violations; that pass
took 40 minutes on 7 threads with 46 minutes of processor time, so one worker held it):

- every one between x = 290 and 335 um, y = 110 and 135 um, two spots holding most: x 302 to
  306, y 116 to 118 (about 100) and x 316 to 320, y 120 to 128 (about 130);
- by layer M2 212, M3 135, M4 80, M5 28, the rest on vias; by kind end-of-line keep-out 244,
  shorts 90, end-of-line spacing 64, metal spacing 62, cut spacing 26, cut shorts 5;
- all between two crossbar nets, or a crossbar net and VDD (24) or VSS (7).

Cell pins there were 13 to 17 per um2 in 5 um squares (the routed tile's average is 15), so the
pin density that the density build had lowered is not the cause now. The global route's stored
usage in the disc (held-back tracks counted, from the database's cell grid) was 0.95 on M2 and M3,
0.89 on M4, 0.90 on M5 and 0.84 on M6; 60% of the guides' length in the disc belongs to nets
with some pins in it, 39% to nets with all pins in it and 1% to nets passing through.

The density build (commit 33bb2f0, 15% of M4 and M6 held back everywhere) had cleared the disc by
its eighth pass; the strip build (commit 2a295cb, nothing held back in the strip and 15% above it)
and the first build of this day did not. First routes of this build's shift-hold database in
scratch sessions (the top's layer settings, M7 given back and its edge blockages, 10 congestion
iterations, 4 to 6 threads), with the disc's stored usage on M4 and M6:

.. list-table::
   :header-rows: 1

   * - M4 and M6 held back
     - overflow
     - disc M4
     - disc M6
   * - 15% everywhere (density build)
     - 46, at tile 2's west edge
     - 0.84
     - 0.74
   * - none in the strip, 15% above it (strip build)
     - none
     - 0.89
     - 0.83
   * - none anywhere
     - none
     - 0.84
     - 0.65
   * - none in the strip, 22% above it
     - none
     - 0.91
     - 0.86

On the database before the scan tree: 30% above the strip left 32 of overflow where the spine
meets the centre channels, and a region of 30% over the crossbar's middle (the 20th to 80th
percentile of its cells' places) besides left 175 in the disc itself; 15% everywhere left 5 at
tile 2's west edge, and a region of none in the strip under 15% everywhere left 66 there. The
stored usage counts held-back tracks. Taking the share held back off, the wires alone come to
about 0.69 on M4 and 0.64 on M6 with 22% above the strip, 0.69 and 0.59 with 15% everywhere and
0.74 and 0.68 with the strip build's setting; that is the reason for 22%, an estimate from the
global route and not a measure of the detailed router's room. Its effect is known only from the
detailed route below.

Global route (12 threads)
-------------------------

.. code-block:: text

   route_global_first: setup WNS -145.5 TNS -30159.0 hold WNS -62.3 ps, area 92029 um2, utilisation 62.4%
   route_global_full: setup WNS -44.9 TNS -665.1 hold WNS -49.9 ps, area 92033 um2, utilisation 62.4%
   route_global: setup WNS -0.8 TNS -0.8 hold WNS -61.4 ps, area 92034 um2, utilisation 62.4%

No overflow in the first route (its congestion report: 0 on every layer) nor in the full routes
after the repairs, which wrote no congestion report. The first repair resized 575 cells (559
threshold swaps) and put in 31 buffers, the second resized 26 and put in 5. The worst path left,
-0.8 ps, runs between two of the crossbar's ingress heads
(``g_source[3].u_ingress.head_data[85]`` to ``g_source[5].u_ingress.head_data[87]``). Hold is
repaired after the detailed route. The disc's stored usage after the stage: 0.95 on M2 and M3,
0.91 on M4 and M5, 0.86 on M6.

Detailed route (14 threads)
---------------------------

Violations after each pass: 45,031, 17,966, 17,471, 4,177, 1,774, 1,247, 839, 714, 564, 384, 291,
259, 223, 180, 151 and 151 after sixteen passes (3 h 8 min on 14 threads), and the route was
stopped in its seventeenth pass, after 3 h 22 min, so that the session could land. For comparison
after the fifth pass: this build 1,774, the first build of the day 3,072, the strip build 2,966
and the density build 344; after the fourteenth pass this build 180 and the first build of the
day 515. The passes took 5 to 14 minutes from the fifth on, and the last two left 151 each. From
the report after the sixteenth pass: all 151 in the crossbar's disc, 128 between two crossbar
nets and 23 against VDD or VSS; by layer M3 52, M2 47, M4 34, M5 9, the rest on vias; by kind
end-of-line keep-out 61, shorts 38, metal spacing 30, end-of-line spacing 13, cut spacing 8, cut
short 1. The two spots of the first build held most of the twelfth pass's violations again, among
the crossbar's AO32 multiplexers at 13.6 and 15.5 cell pins per um2. They are not where the upper
supply layers' via stacks land: 35% of that pass's 259 violations lay within 2 um of a via stack
from M5 up, against 44% of the disc's area.

No database was saved, so the routed ECO, GDS, views, sign-off and the project's checks on a
routed top did not run.

Placement density 0.45, a scratch placement
-------------------------------------------

While the detailed route ran, the top was placed again in a scratch folder from this build's
synthesised netlist with the placement's target density at 0.45 and the west end's box at 0.40
fill (0.5 and 0.45 in the flow; a worktree of commit e2e8529 with those two settings, 4 threads,
not committed), to the detailed placement, and both detailed placements were given a first
global route with the flow's layer settings (22% above the strip, 3 threads):

.. list-table::
   :header-rows: 1

   * - target density
     - crossbar's densest 5 um squares (pins per um2)
     - squares over 12 pins per um2
     - legalised HPWL
     - disc's stored usage M2, M3, M4, M5, M6
   * - 0.5 (the flow)
     - 19.4, 16.7, 15.9, 15.9
     - 72
     - 1.443 m
     - 0.96, 0.95, 0.91, 0.91, 0.85
   * - 0.45
     - 16.8, 16.0, 15.3, 15.1
     - 64
     - 1.453 m
     - 0.96, 0.95, 0.91, 0.91, 0.84

Neither route overflowed. The lower density spread the crossbar's cells a little and left its
disc's wiring where it was, so it is not taken into the flow; the disc's demand comes from the
crossbar's own nets, and a change of placement density alone does not move it.

Open
----

The top's detailed route does not yet end within a session's reach, and every violation it
leaves lies in the crossbar's disc, among the crossbar's own nets. Neither the layers held back
(this build) nor placement density (0.5 in the density build; 0.45 above) has cleared it for
good. The next attempts are to be judged at the detailed route's first five passes against the
density build's 344.
