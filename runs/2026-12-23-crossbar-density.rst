The crossbar's disc: placement density, and a second repair at global route
===========================================================================

In the third session of 2026-12-23 the top was built again from synthesis on
commit 33bb2f0 (12 threads to global route, 14 threads for the detailed route
and after), on the tile of the 2026-12-23 build (signed off at 05cc461).
Records and pending rows call this "the density build". Figures are from the
stage logs and reports under ``build/`` (not committed) and from the scratch
sessions named below.

The cause: the crossbar's cells at 25 to 31 pins per um2
--------------------------------------------------------

The detailed route of the unit-root build (runs/2026-12-23-crossbar-unit-roots.rst)
was stopped after 13 passes with 3,152 violations. Read from its last per-pass
report (``route_detail.drc.rpt-12.rpt``):

- all 3,152 lie in the crossbar's disc, x = 295 to 330 um, y = 115 to 140 um
  (the square (320, 120) alone 577, then (300, 130) 300 and (295, 130) 264);
- 3,024 are between two signal nets of the crossbar (``u_crossbar/_NNNNN_``),
  127 between a crossbar net and a supply rail, one against a clock net; none
  against a tile;
- by kind: end-of-line keep-out on M2 (585), M4 (438), M3 (313) and M5 (150),
  shorts on M2 (329), M3 (183) and M4 (142), spacing and cut spacing on V3 and
  V4: the marks of pin access in a crowded area, not of a full channel.

Cell pins per um2 in 5 um squares of the global route's database (a scratch
script over the instances' locations): 22 to 31 in the disc, against 12.4 over
the crossbar's whole box (90,382 pins of 15,447 cells in 7,269 um2, fill 0.28)
and about 15 on the routed tile. The squares of 25 or more held the
violations; those of 22 or fewer had almost none. The box itself is sparse:
its west and east 15 um and its northern rows were nearly empty. The global
placer's target density of 0.65 let the cells gather at the middle of the box,
where their nets to the inner tiles' message pins pull them.

Three placements of the same floorplan were tried in scratch sessions (the
top's global placement script, 4 threads, the unit-root build's floorplan):

.. list-table::
   :header-rows: 1

   * - placement
     - result in the crossbar's box
   * - target density 0.65 (the flow)
     - 5 um squares of the box: 20 at 25 to 30 pins per um2, 3 over 30 (33.4 at
       most); HPWL 1.314 m
   * - 0.65, with 4 sites of padding left and right on every crossbar cell
       (``set_placement_padding -instances``)
     - the same placement to the last cell: the global placer does not read
       instance padding
   * - 0.65, with a partial placement blockage of 60% over the box
     - the placer diverged (GPL-0305)
   * - target density 0.5
     - no square at 25 or more, 24.8 at most, most 17 to 21; HPWL 1.348 m
       (+2.6%)

The fix (33bb2f0): the top's target density is 0.5. The other boxes' fills
are 0.45 or less (the controller port's 0.45), so each still fits. The flow's
placement on that commit is the scratch session's to the byte.

The second repair at global route
---------------------------------

The same commit puts the second repair at global route, read in a scratch
session on the unit-root build, into the top's stage: after the first full
route, setup is repaired once more on that route's parasitics, and the design
is routed in full again. The stage calls no ``global_connect`` before that
estimate, which had stopped the first attempt with EST-0104.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - unit-root build (47f3e7d)
     - density build (33bb2f0)
   * - tree stage setup after its repair, hold at FF
     - 0.0 ps, -34.5 ps
     - -12.4 ps (TNS -639.3 ps; the query FIFO's ``tail_valid`` into its
       head data registers), -46.8 ps
   * - port registers over 41.7 ps from the mean, tree stage
     - 0 of 3,956 (worst +27.4 ps at SS)
     - 0 of 3,956 (worst +26.3 ps at SS, +35.5 ps at FF); scan_clk0 in
       shift 0 of 3,984
   * - shift-mode hold after its repair
     - (not recorded)
     - +4.0 ps (-83.4 ps before)
   * - global route, first route, before repair
     - -158.5 ps
     - -156.2 ps (TNS -50,326.8 ps), overflow 60 (48 on M6)
   * - after the first repair and full route
     - -32.8 ps, TNS -294.9 ps
     - -23.6 ps, TNS -107.2 ps
   * - after the second repair and full route
     - (scratch: +0.8 ps)
     - +4.0 ps, TNS 0.0 ps, hold -56.0 ps at FF (tile 0's ``msg_out_valid``
       into a crossbar ingress head); 1,189 cells resized (1,148 threshold
       swaps) and 60 buffers in the first repair, 34 and 1 in the second
   * - global route overflow
     - 15
     - 22 gcells of one each (below)

Detailed route of the density build
-----------------------------------

The detailed route (14 threads, from 13:45) read, after each pass: 40,289,
12,768, 12,350, 1,451, 344, 174, 85, 52, ..., 25, 24, and ended by itself
after 57 passes in 1 h 14 min with 8 violations (the unit-root build: 3,152
after 13 passes, stopped; the build on 0dc0173: 4 after 64 passes). After
the second pass 7,163 of the 12,768 lay in the crossbar's disc (the
unit-root build: 15,505 of 22,621 in the same report), and the disc was
clear from the eighth pass on.

The 8 left are shorts on M6 at tile 2's west edge, on four nets, each against
the tile's obstruction and a supply rail: ``net23102`` (a ``test_mode``
repeater net to the east tiles' pins), ``u_reset_ctrl.distribute_rst_n``,
``_02_`` (the core reset synchroniser's scan output into a bank slice's SI
pin) and ``beat_waypoint180_y`` (a query beat from its waypoint under tile 2
back to the broadcast register). Their global-route guides, read from the
database: each runs from the centre channel east on M6 across the tile's edge
(x = 318.6 to 322.1 um, the tile starting at 319.608 um) and down on M7 just
inside the tile, or the reverse, to reach the strip east of x = 320 um. The
global route's last report had named exactly these nets (with two more
waypoint beats) in its 22 overflowed gcells, 20 of them gcells of no
capacity over the tile's edge at x = 319.2 to 321.5 um, y = 21 to 53 um; the
other two lay in the strip at x = 320.3 um, y = 2.9 and 9.7 um, with 24 and
19 wires on 23 and 18 tracks. The strip's horizontal layers were full under
the tile's corner, where the query broadcast runs east and west and the
beats come back from their waypoints, and the global router took the way
over the tile's corner instead.

A mend on the routed database (scratch sessions, a stage script of commit
2a295cb, ``route_mend.tcl``): the four nets lost their wires and were routed
again globally, first incrementally (the router did not route them again:
the same guides) and then in a full global route with the routed ECO's
settings (the same way over the corner, by its congestion report); the
detailed route of the nets without wires stopped in its first pass with
DRT-1231 on ``u_crossbar/g_source[0].u_ingress.head_data[68]``'s SE pin, on
a net that no change touched, both with the access points computed again
and with those kept in the database (``-no_pin_access``). Since it mended
nothing, the stage was cut down to the check that it also held: the
detailed route's report must hold no violation before the routed ECO, which
does not read that report (``flow/lakeshore_gse/route_detail_check.tcl``,
``make top-route-check``). Run alone on the density build's report it fails
(8 violations), on an empty report it passes, and on a missing report it
fails; whether the router writes an empty report after a route without
violations has not been seen on the top, so a clean route that leaves no
report would stop there.

The fix at the cause (2a295cb): M4 and M6 hold back nothing in the strip and
15% above it, as before. The first route of the density build's shift-hold
database in scratch sessions: 60 of overflow (48 on M6) with the stage as it
was, none with the change.

The strip build (2a295cb)
-------------------------

The top was built again from its global route on commit 2a295cb (14
threads), on the density build's tree and shift-hold databases.

.. list-table::
   :header-rows: 1

   * - stage
     - density build (33bb2f0)
     - strip build (2a295cb)
   * - global route, first route, before repair
     - -156.2 ps, overflow 60 (48 on M6)
     - -118.1 ps (TNS -23,831.1 ps), no overflow
   * - after the first repair and full route
     - -23.6 ps, TNS -107.2 ps
     - +6.2 ps, TNS 0.0 ps
   * - after the second repair and full route
     - +4.0 ps, 22 gcells of overflow
     - +15.1 ps, TNS 0.0 ps, hold -44.7 ps at FF, no overflow (937 cells
       resized, 913 of them threshold swaps, and 36 buffers in the first
       repair; 50 resized in the second); worst path ``ctl_qry_data[225]``
       into the query FIFO's head register
   * - detailed route
     - 8 after 57 passes (ended by itself), at tile 2's corner
     - 610 after 12 passes (1 h 57 min), stopped unfinished

The strip build's global route meets the +15 ps target, and no overflow is
left. Its global route wrote no congestion report, having no overflow; the
one left in the build folder from the density build was moved out before the
detailed route, as were that build's per-pass reports and its routed
database, to a scratch folder.

Its detailed route read, after each pass: 48,427, 20,776, 19,086, 5,406,
2,966, 1,943, 1,675, 1,470, 1,247, 995, 671 and 610. It was stopped in its
thirteenth pass so that the session could land. All 671 violations of the
eleventh pass's report lie in the crossbar's disc (461 in the 25 um square at
(300, 100)), none against a tile: end-of-line keep-out (316), shorts (124),
spacing and cut spacing. The tile-corner shorts are gone; the disc converged
more slowly than on the density build (7,163 of 12,768 there after the second
pass against 12,150 of 20,776 here), on the same placement and tree: the two
global routes differ in the strip's capacity and in what each repair
changed. The global router's stored capacities per gcell were read on this
build (M4 12 and M6 9 tracks in the strip and in the spine alike), which are
the raw figures and do not show the held-back share; the first route's
resource totals rose by 48,644 on M4 and 50,928 on M6 against the stage as
it was, which is no more than the strip's own share. Whether the held-back
share above the strip is exactly 15% in every gcell was not checked further.

Pictures
--------

``runs/top-placed.png`` (the placement at density 0.5) and ``runs/top-clock.png``
(the tree) are drawn from the density build's detailed placement and tree
databases, which the strip build shares; ``runs/top-congestion.png`` from the
strip build's global route. ``runs/top-routed.png`` still shows the build on
0dc0173, the last top with a GDS.

Not run or not read
-------------------

- The routed ECO, its hold sessions, final files, GDS, views and the whole
  sign-off runs of the top: not run on either build of this session.
- Flat timing, the clock report and the drop: not run.
- The crossbar's disc at density 0.5 holds 17 to 21 cell pins per um2
  (24.8 at most), above the routed tile's 15 on average; a lower target
  density, or the crossbar's box placed on its own at a lower density, was
  not tried.

Next
----

- Spread the crossbar's disc further and judge it at the detailed route's
  first five passes (the density build: 344 after five; the strip build
  2,966).
- Then the routed ECO with its full detailed route (commit e655a90), final
  files and GDS in one session, and the two whole sign-off runs in the next.
