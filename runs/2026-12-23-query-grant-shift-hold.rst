Query beats on a grant, a wider crossbar box, and shift-mode hold buffers in the tile
===================================================================================

In the session of 2026-12-23 the top was built again from synthesis (commit
0dc0173, 6 threads to global route, 9 threads for the detailed route) and the
tile again from its detailed route (its routed ECO and the stages after it, 8
threads; commits bb5bf1a and 22ff492, on the third 2026-12-22 build's detailed
route, which the changes do not touch). Records and pending rows call these
"the 2026-12-23 build". Figures are from the stage logs and reports under
``build/`` (not committed) and from the sign-off runs named below.

The query sequencer's ready: a grant
------------------------------------

The worst path of the top's global route on the second 2026-12-22 build
(-39.5 ps) ran from the query sequencer's ``qry_ready_q`` at the south centre
(315, 10 um) across the spine into the load enables of the controller port's
query FIFO at the west end (10, 110 um): 365 ps of repeated wire, then a
fan-out to 257 registers through three levels of load buffers, in one cycle.
The register's own input depends on the FIFO's head valid, so no placement of
it shortens both crossings.

RTL change (0dc0173): the port's FIFO sends a beat only on a grant. The
sequencer grants one beat at a time from a register, in idle and in loading
until beat 3 is accepted, while its beat register is free and no grant is
unanswered; the port holds the grant in a credit register, which alone drives
the FIFO's read side, and a beat that reaches the sequencer is always taken.
The crossing is now one register into one register each way, and the fan-out
starts from a register beside it. Beat 0, whose grant is held from idle,
reaches the vector slices two edges after the port accepts it, as before;
each later beat reaches the sequencer at the earliest three cycles after the
one before it, one cycle more than before (three cycles a query). The
specification's Query sequencer section says so.

Checks on the changed RTL:

- the top's bench, 20 of 20 runs, and coverage pass (sign-off's function
  checks, ``--only lock,design,bench,coverage``);
- the tile-to-tile latency test: 5 cycles on all 64 pairs (limit 6);
- mutants: the first run left one survivor, the sequencer's
  ``grant_open_next`` inverted. That mutant grants while a grant is open; the
  port's credit absorbs the extra grants, and since the slices are always free
  in time the results stay the same. Mutants run on a synthesised netlist, so
  the RTL's new assertions (a beat only on an open grant, a grant never onto a
  held credit) do not count there. The bench gained a check of the query
  load's pace at the controller port (0ec9f85): beat 3 at least 5 edges and
  ``ctl_seed_ready`` at least 15 edges after beat 0, both from the
  specification's one beat every three cycles. With it the mutant is caught
  and the mutants check passes. The check's limits are lower bounds only, and
  beat 0's own two edges are seen only inside the 15-edge sum, so a late beat
  0 alone would pass it (listed under the README's weaknesses).
- Equivalence of the new RTL to the top's netlist is sign-off's check and has
  not run on this build (the top has no final netlist yet).

The crossbar's box at 0.28
--------------------------

On the third 2026-12-22 build 37% of the detailed router's 21,603 violations
after its second pass lay in one 25 um square of the crossbar (300, 125), at
about 25 cell pins per um2 against the routed tile's 15 on average. The
crossbar's box is now drawn at a fill of 0.28 in place of 0.45 (the controller
port's box keeps 0.45 under its own setting): 2,038 um2 of cells in 7,279 um2
(was 4,534), about 101 um wide, and the home queue's box moves 19 um west.

The placement picture (runs/top-placed.png) shows that the crossbar's cells do
not fill the wider box evenly: the global placer's target density of 0.65 lets
them gather in a disc about 65 um across at the box's centre, with clusters at
the inner tiles' pins, and the global route's map (runs/top-congestion.png)
still reads 90 to 100% over that disc. The detailed route converged all the
same:

.. list-table::
   :header-rows: 1

   * - detailed route, violations after pass
     - third 2026-12-22 build (crossbar at 0.45)
     - 2026-12-23 build (crossbar at 0.28)
   * - 1
     - 49,031
     - 42,879
   * - 2
     - 21,603
     - 13,041
   * - 3
     - not reached (the second 2026-12-22 build: 22,438)
     - 12,170
   * - 4, 5, 6
     - (second 2026-12-22 build: 8,289, 5,325, 4,292)
     - 1,250, 272, 45
   * - last
     - (second 2026-12-22 build: 1,932 after eleven, stopped after 3 h 15 min)
     - 4 after 64 passes, the router's own end (1 h 43 min on 9 threads, peak 27.3 GB)

After the second pass the square (300, 125) held 1,973 violations (was
7,993), and 12,926 of the 13,041 lay in the top's own area, 115 at a tile's
edge (``scripts/drc_summary.py`` on the pass report).

The four left are shorts on M6 at the west edge of tile 2, where the global
route had left its 10 of overflow (M6, capacity 0 in the routing cells that
straddle the tile's edge at x 319.2 to 320.9 um): the wire of
``clknet_4_9__leaf_clock_tap_query_registers_40_y`` at y 43.7 um (the query
registers' tap, driven from (320.4, 17.3) um in the strip, which also clocks
the spare scan flop ``spare_17_sdfh1`` in the centre channel at (313.7, 37.3)
um) and that of ``net23180`` at y 49.0 um (a ``test_mode`` repeater in the
channel into tiles 2, 3, 6 and 7; tile 2's pin is on M4 at (319.6, 44.9) um),
each against the tile's obstruction and its VDD rail on M6 from x 320.7 um.
Why both nets took a horizontal M6 piece 1.4 um into the tile was not traced
further. A routed ECO whose detailed route ends with a violation is refused
(``route_detail_eco``), so these four would stop the top's routed ECO; it was
not run.

Top timing on this build
------------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's view)
     - setup WNS at SS
     - hold WNS at FF
     - worst setup path
   * - tree
     - -35.9 ps
     - -30.9 ps
     - ``ctl_qry_data[167]`` into the query FIFO's tail, through two
       HB4xp67 delay cells of 108 ps each that the tree stage's hold repair
       put on the input
   * - global route, before its repair
     - -90.9 ps
     - -36.0 ps
     -
   * - global route, after the repair and the full route (overflow 10)
     - -6.8 ps (TNS -11.5 ps)
     - -35.6 ps
     - the home list's read index copy 1 into ``stage_word[9]`` (two load
       buffers of 33 and 31 loads after it); then a crossbar ingress head into
       another
   * - detailed route, extracted (routed ECO's functional session, read only)
     - -64.9 ps
     - -13.5 ps
     - crossbar ingress heads into ingress 8's heads and into the output
       registers: longer wires across the wider box
   * - the same after the session's 4,575 threshold swaps
     - -18.6 ps (TNS -144.9 ps)
     - -10.8 ps
     - ``ctl_qry_valid`` into the query FIFO's head load enables: a port's
       input budget and a fan-out to 257 registers in one cycle

The global route's -6.8 ps misses the +15 ps target; the second 2026-12-22
build read -39.5 ps. The next paths are the crossbar's ingress heads across the
wider box and the query FIFO's write enable from its input port. The latter
needs the FIFO's data registers to load without the port's valid (an empty
entry may take any data, since its valid flag stays low). That RTL change was
made after this build (7591fbd, ``gse_link_fifo``, which only the top uses):
the data registers' enables come from the FIFO's own registers and the read
side, and the flags keep the push-qualified enable. The top's bench (20 of
20), coverage, mutants (50 caught, 2 proved equivalent) and the latency test
(5 on all 64 pairs) pass on it. The interface now says that a link's data is
defined only with its valid.

The tile's shift-mode hold
--------------------------

The third 2026-12-22 build signed off with +3.1 ps of hold at FF in shift mode
(``scan_in[0]`` into ``msg_in_data_q[35]``'s SI pin, through six hold buffers
of the slowest flavour), against the 5 ps that flat timing of the cluster
needs. The routed ECO's functional hold repair does not time the scan inputs,
and the shift-mode session only swaps flavours.

Change (bb5bf1a): after its swaps, the shift-mode session
(``flow/route_eco_shift.tcl``) puts a buffer in front of each SI pin whose hold
at FF is under the block's ``route_eco_shift_buffer_margin`` (the tile: 9 ps,
the swaps' own margin), a round at a time, and writes the pins to
``route_eco_shift.buffers``; the apply session inserts the same buffers before
its repair and its new route. On the third build's routed tile the session
buffered 52 SI pins in one round and read 9.0 ps after them, with the same
1,362 swaps as before.

The first tile built so (sign-off at 48e8a41, both loads) had hold +6.8 ps at
FF in every mode, but 9 of the 52 buffers' output nets were open: the routing,
LVS trace and parasitics checks failed, every other check passed. The buffers
had been inserted before the apply session's incremental global route began,
and that route took up only the nets of the 43 buffers that legalisation then
moved. Fix (22ff492): the buffers are inserted after the incremental global
route has started, and the ECO's detailed route now fails on any signal net of
two pins or more without wires (``unrouted_nets``: 9 on the failing routed ECO
database, 0 on its detailed route's).

The tile rebuilt so (8 threads): the apply session inserted the 52 buffers,
added 6 slew buffers and 47 functional hold buffers as before (hold 8.0 ps,
setup -9.2 ps on the changed nets' estimates), and routed the whole tile again:
15,395, 3,296, 2,755 and on to 0 violations, with no net left without wires.
The late stage swapped 13 cells (setup +5.8 ps, hold +5.7 ps in the flow's
view). Its whole sign-off runs at commit 05cc461 (views recommitted first,
``--record``, runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - third 2026-12-22 build (9668222)
     - 2026-12-23 build (05cc461)
   * - verdict, each load
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, func and capture
     - +9.6 ps
     - +5.8 ps (``u_neighbour_queue/read_select[12]`` into a vector fetch tag)
   * - hold at FF, func and capture
     - +5.8 ps
     - +6.5 ps (a chain step into ``u_input_queue/g_entry[5].entry_data[0]``'s SI pin)
   * - hold at FF, shift
     - +3.1 ps (``scan_in[0]`` into its chain's first SI pin)
     - +6.5 ps (the same chain step)
   * - drop, functional load (VSS, worst rail)
     - 0.259%
     - 0.259% (1.82 mV); 0.324% at 1.25 times the power
   * - drop, shift load (VDD, worst rail)
     - 0.041%
     - 0.041%; 0.051% at 1.25 times the power
   * - power at TT, functional and shift loads
     - 18.58 and 5.84 mW
     - 18.59 and 5.84 mW

Every mode now has at least 5 ps of hold at FF, the tile's share of flat
timing; the ``tile-hold-margin`` pending row is removed. The drop maps
(runs/tile-drop-*.png, ``make ir-report-tile``) and the routed picture
(runs/tile-routed.png) come from this build. The committed Liberty views
changed; the abstract, SDC, scan chain table and pin order did not.

A scratch probe on the routed top took the wires off the two shorted nets and
routed them again incrementally (global and detailed): 13 violations after the
router's first pass, against 4 before; it was stopped.

The top on the link FIFO's change, to global route
--------------------------------------------------

At the end of the session the top was built again from synthesis at 7591fbd
(8 threads) to its global route, with the crossbar's box still at 0.28:

- tree stage: setup +0.1 ps at SS (was -35.9 ps), hold -41.0 ps at FF; shift
  hold +4.0 ps after its repair;
- global route: -167.4 ps before the repair (was -90.9 ps) and -37.0 ps after
  it and the full route (TNS -1,119.9 ps; was -6.8 ps), hold -52.6 ps at FF,
  overflow 30 (was 10). The worst paths are the crossbar's ingress heads into
  its output registers (``g_source[4]`` into ``g_destination[2]`` and
  ``g_destination[0]``), across the wider box.

So the wider crossbar box, which let the detailed route converge, costs the
crossbar's own paths tens of ps, and the global route's figure moves by tens
of ps between builds of nearly the same netlist. The crossbar's placement
inside its box (its cells gather at the centre, its paths span the box) is
the next thing to read. This build was not routed in detail.

Not run or not read
-------------------

- The top's routed ECO, its routed hold sessions, final files, GDS and
  sign-off: not run on this build (the four shorts above would refuse the
  ECO's detailed route).
- Equivalence, gate-level simulation and sign-off's other checks on the
  changed top RTL: they need the top's final netlist.
- The crossbar's placement inside its box was read from the picture only; no
  lower target density was tried.
