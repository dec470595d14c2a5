Unit roots in the top's clock distribution
==========================================

In the second session of 2026-12-23 the top was built again from its tree
stage on commit 47f3e7d (8 threads to global route, 14 threads for the
detailed route and after), on the same synthesis, floorplan and placement as
the top rebuilt on the link FIFO's change (7591fbd), and on the tile of the
2026-12-23 build (signed off at 05cc461). Records and pending rows call this
"the unit-root build". Figures are from the stage logs and reports under
``build/`` (not committed) and from the scratch sessions named below.

The cause: derates on clock paths that part at the trunk
--------------------------------------------------------

The worst path of the top rebuilt on 7591fbd at global route (-37.0 ps, TNS
-1,119.9 ps) ran from a crossbar ingress head register into a gated output
register of the crossbar (``g_source[4].u_ingress.head_data[21]`` into
``g_destination[2].output_data[21]``). Its clock paths, read in a scratch
session on that build's global-route database with its global-route
parasitics (``report_checks -format full_clock_expanded``):

- both start at ``core_clk`` and share the multiplexer, four balance buffers
  and three trunk buffers, up to ``top_trunk_25`` at 242 ps at SS;
- from there the launch clock went by its own wire to the crossbar's tap of
  registers (62 ps), eight balance buffers and a tree of five levels, and
  reached the register at 639.0 ps; the capture clock went by another wire to
  the crossbar's tap of clock gates, ten balance buffers, two levels, the
  output gate and two more levels;
- each side thus ran about 400 ps alone. With the 5% early and late derates
  and the early and late slews on those 400 ps, the capture clock's early
  arrival was 95 ps under its late one, and the reconvergence credit covered
  only the shared 242 ps (38.9 ps).

The two groups' late mean arrivals in that session were within 2 ps of each
other (ingress registers 636.1 ps, gated output registers 637.5 ps), so the
balance itself was right; what cost the path was the length of clock path
that its two ends did not share.

The fix (47f3e7d): a unit that has a tap of registers and a tap of clock gates
(the query register, the home queue, the crossbar, the four bank columns)
takes both from one root buffer of its own, at the middle of all its loads,
and the balance's buffers that the unit's groups share go in front of that
root, after the trunk's shared buffers and before each gate tap's own. A path
between a unit's ungated and gated registers then shares the wire to the unit
and the shared balance buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top on 7591fbd (taps from the trunk)
     - unit-root build (47f3e7d)
   * - tree stage, core registers at SS: min, mean, max, spread
     - 503.2, 543.8, 593.0, 89.8 ps
     - 507.4, 546.5, 597.2, 89.8 ps
   * - tree stage, crossbar registers at SS: spread
     - 50.8 ps
     - 50.8 ps
   * - tree stage, port registers over 41.7 ps from the mean
     - 0 of 3,956
     - 0 of 3,956 (worst +27.4 ps at SS)
   * - tree stage setup, before and after its repair
     - +0.1 ps after
     - -74.2 ps before, 0.0 ps after; hold -34.5 ps at FF
   * - global route, first route, before repair
     - -167.4 ps
     - -158.5 ps (TNS -55,451.8 ps)
   * - global route after repair, on the incremental route
     - -26.2 ps (``u_tile7/ring_rst_n``)
     - +15.1 ps (the repair's margin)
   * - global route after the full route that follows the repair
     - -37.0 ps, TNS -1,119.9 ps, hold -52.6 ps
     - -32.8 ps, TNS -294.9 ps, hold -52.4 ps
   * - global route overflow
     - 30
     - 15

The worst path at global route is now the crossbar's arbiter state
(``output_valid[1]``) into a gated output register
(``g_destination[1].output_data[65]``), with 55.1 ps of reconvergence credit
(38.9 ps on the old worst path). Its data path carries two weak drivers on
long loads: an INVx1 driving 8 loads and 15.8 fF at 245 ps of slew, and a
BUFx2 driving 10 loads at 121 ps. The repair at global route had left every
path at +15.1 ps or better on the incremental route's estimate; the full route
that follows the repair (since the incremental route left pins without
routes) read this one at least 48 ps worse. The design repair does not run at global route at the
top (see the stage's script), so these slews wait for the routed ECO.

The global route's overflow
---------------------------

All 15 of the overflow lie at the strip's centre: at the query broadcast's
box (its west edge at x = 298.7 um, y = 16.5 to 17.7 um, where the horizontal
layers carry one wire more than their capacity) and in gcells of no capacity
just inside tile 2's south-west corner (x = 319.2 to 320.9 um, y = 20.5 to
27.9 um), on nets of the query broadcast, its beats' waypoints, the core reset
distribution and two repeater nets. The build on 0dc0173 had 10 of overflow at
the same corner, and its detailed route left its last four shorts there.

One candidate was read and dropped: giving M5 the smaller adjustment that M4
and M6 have, on the idea that the centre channel's vertical layers were full.
The global-route guides of the build on 7591fbd, counted across y = 30 um in
the centre channel, hold 42 wires on M3, 13 on M5 and 20 on M7, well under
the channel's tracks, so the channel is not full there and the change was not
made. The demand lies in the strip's top rows at its centre, where the query
beats come back from their waypoints to the broadcast registers and the
broadcast leaves for the slices; no change for it was made in this build.

A second repair at global route (scratch, not in the flow)
----------------------------------------------------------

The repair at global route ends on the incremental route's estimate, and the
full route that follows reads some paths much worse (see above). A scratch
session on the same database (1 thread, the stage's script with a second
repair and a second full route appended after the first full route, run into
a scratch folder) went from -32.8 ps (TNS -294.9 ps) to +0.8 ps (TNS 0.0 ps),
hold -43.8 ps at FF, with 51 resized cells and 13 buffers; the last full
route left 6 of overflow (two jogs into tile 2's south-west corner) against
15. The first full route read exactly the build's -32.8 ps, so the stage
repeats.

Written into the stage (a commit that did not land), the same steps stopped
with EST-0104 (inconsistent parasitics state) in the second ``repair_timing``:
that version called ``global_connect`` between the first full route and the
second estimate, which the scratch session had not. The build went on from the
global route of 47f3e7d, whose database the failed run had not overwritten
(it stopped before saving). The failed run had rewritten that stage's key;
the key was written again from 47f3e7d's files and given back its earlier
time by hand, so that make took the database as current and did not route
globally again. The failed run's log and its first full route's report were
moved out of the build folder. The second repair waits for the next top
build, without the extra ``global_connect``. The layout pictures under
``runs/`` were not renewed for this build; they show the build on 0dc0173.

Detailed route
--------------

A first detailed route of this global route (14 threads) reached 41,857
violations after its first pass and 21,974 after its second (the build on
0dc0173: 42,879 and 13,041); it was stopped in its third pass to route the
second repair's global route instead, and routed again from the start when
that stage failed.

The second detailed route of the same global route (14 threads, from 08:27)
read, after each pass: 41,857, 21,974, 22,323, 8,949, 6,532, 5,411, 4,726,
4,264, 3,969, 3,562, 3,321, 3,244 and 3,152 (13 passes, 3 h 22 min). It was
stopped in its fourteenth pass, since it was not converging within the
session and the session had to land; the build on 0dc0173 had 4 after 64
passes, and 272 after its fifth. Of the 3,152 left after the thirteenth pass,
most lie in the 25 um squares at x = 300 to 325 um, y = 100 to 150 um, the
crossbar's dense disc south of the spine's centre (end-of-line keep-out on M2
to M5 and shorts on M2 and M3; the square at (300, 100) alone holds over 1,100).
The cause was not read further in this session: the unit roots and their
shared balance buffers stand at the middle of the crossbar's loads, in the
most crowded part of its box, and the global route of this build read the
same 90 to 100% there as the build before. The routed ECO, GDS and sign-off
did not run on this build.

Next
----

- Read the crossbar's violations by net (clock tree or data) and by place
  against the unit root and balance buffers; spread the crossbar's cells
  over their box (the placer's target density of 0.65 against the box's fill
  of 0.28), or move the shared buffers out of the disc.
- Put the second repair at global route into the stage, without the extra
  ``global_connect``.
