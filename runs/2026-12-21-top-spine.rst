Top: link FIFOs without clock gates, a taller spine, and the run to GDS
=====================================================================

The last top record left the crossbar's clock-gate enables 80 ps short after
the tree, the controller port's gate enables 291 ps short on global-route
parasitics, and 4,301 of overflow after ten congestion iterations, most of it
over the home list and beside the centre channel. This record covers the RTL
change for the first two, the floorplan change for the third, and the run of
the top from synthesis with both.

Link FIFOs load by enable
-------------------------

The worst paths after the last tree ended on the enables of the crossbar's
ingress FIFO gates, and on global-route parasitics on those of the controller
port's FIFOs. In both, the gate's clock pin sat 170 to 250 ps up the tree from
the registers that launch its enable (last record's run, SS):

.. code-block:: text

   u_crossbar/g_source[7].u_ingress.head_valid -> u_crossbar/g_source[4].u_ingress.u_tail_gate.u_icg
     launch clock 713.7 ps, gate clock 466.0 ps, slack -80.0 ps
   ctl_qry_valid -> u_ctl_port/u_query/u_tail_gate.u_icg
     budget from 750.5 ps, gate clock 543.0 ps, slack -291.3 ps

The arbitration that pops the crossbar's heads must finish in one cycle (the
allocator's pointer moves on every grant), so the enable cannot come earlier.
``gse_link_fifo`` now loads its two registers by enable, with no clock gate;
the module is used only at the top (crossbar ingress, the controller port's
query, seed and read-out FIFOs). The top's bench, coverage, design and mutant
checks pass on the change (``signoff run ... --only lock,design,bench,coverage``
and ``--only mutants``). Synthesis went from 45,848 to 52,467 cells (the enable
multiplexers of 2,032 flops and their buffering), within the size check's 1.5
times the plan; the planned size in the specification is now 53,000.

Floorplan
---------

- The spine is 72 um instead of 60 (72.36 um in whole rows), for the
  horizontal overflow over the home list.
- The channels are 11.95 um instead of 10, just under the planned maximum of
  12 um (the tiles' origins snap by up to 24 nm; the floorplan check reads 11.93
  to 11.95 um), for the overflow at the tile edges beside the centre channel.
- The crossbar has a box of its own at the spine's centre (fill 0.45, 62.7 um
  wide), where the inner tiles' message pins are, and the home queue a sparser
  one west of it (fill 0.35, 102.3 um wide).
- The die is 627.264 x 238.140 um (core 625.104 x 235.980 um).

The feed points of the drop analysis had been listed by hand for the 223.02 um
die and were 1.62 um off on the 226.26 um one. ``scripts/bump_sources.tcl``
now writes them from the floorplan's M9 straps into both load variants
(``make bump-sources``, which ``signoff-top`` runs first). On the old floorplan
it gave the committed x positions and the y positions of the 226.26 um die.

Placement and tree
------------------

Timing-driven global placement stopped twice with an internal error of the
resizer's rebuffering, on two load enables of the controller port's query FIFO,
each of which fans out to 514 register multiplexers:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin u_ctl_port/u_query/_3349_/Y: wire step options empty
   [CRITICAL RSZ-2008] buffering pin u_ctl_port/u_query/_3341_/Y: wire step options empty

The FIFO's nets are now held (``set_dont_touch``) through the top's global
placement; the resizer's changes there are virtual in any case.

The setup repair after the tree then ran its last phase, which retimes every
failing endpoint, for over an hour on 2,522 endpoints without a line of
progress, and the stage was stopped; the top's clock script now skips that
phase.

The run
-------

``make build/lakeshore_gse/route_detail.odb NUM_THREADS=13`` from synthesis,
with the scripts of commit 1145ea0 and the tile's views after its threshold
swaps (unchanged since the last record):

.. code-block:: text

   place_global: setup WNS -6659.8 TNS -4101200.8 hold WNS -4.4 ps, area 89424 um2, utilisation 60.6%
   place_detail: setup WNS -34.2 TNS -34.6 hold WNS 31.7 ps, area 91108 um2, utilisation 61.8%
   cts_tree: setup WNS -142.1 TNS -72806.3 hold WNS -148.3 ps, area 91479 um2, utilisation 62.0%
   cts: setup WNS -135.8 TNS -44146.8 hold WNS -80.0 ps, area 92012 um2, utilisation 62.4%
   hold_shift_before: setup WNS 4.6 TNS 0.0 hold WNS -173.5 ps, area 92012 um2, utilisation 62.4%
   [INFO RSZ-0032] Inserted 5813 hold buffers.
   hold_shift: setup WNS 4.6 TNS 0.0 hold WNS 3.2 ps, area 92605 um2, utilisation 62.8%
   Total         17316283       2882940           16.65%             8 /  8 / 364
   route_global: setup WNS -742.3 TNS -665788.2 hold WNS -87.5 ps, area 92605 um2, utilisation 62.8%

Global route after ten congestion iterations: 364 of overflow (M6 246, M4 78,
M2 19), against 4,301 in the last record. The placement picture
(runs/top-placed.png) shows the home queue in its own box west of the
crossbar.

Timing after the tree
---------------------

The crossbar's enables are gone from the worst paths. What is left after the
tree comes from the clock tree and from how the resizer buffered two nets:

- ``bank_vec_ready`` of tiles 0, 3, 4, 5 and 7 (-135.8 ps): ``vec_open_q`` of the
  bank slice selects 256 data multiplexers, and the placement repair strung
  twelve load buffers in series on that net, with the port's gate after the
  last of them.
- The seed FIFO's registers at the west end from ``ctl_seed_data`` (-82 ps) and
  the crossbar's output registers from the ingress heads (-80 ps).
- Hold at SS -80.0 ps, FF -74.8 ps: ``ctl_qry_data`` into the query FIFO,
  whose registers now hang on the tree of ungated registers and are clocked
  late at the west end (insertion 736 ps against a mean of 676 ps). The hold
  repair of the stage inserted 19 buffers and stopped (RSZ-0064).

Mean insertion at SS on the stage's saved database (placement parasitics), by unit and
by whether a clock gate lies between the register and the root
(``scripts/clock_report.tcl``'s procedures in a scratch session):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - least (ps)
     - greatest (ps)
     - mean (ps)
   * - crossbar, ungated
     - 1,563
     - 661.8
     - 692.1
     - 676.1
   * - crossbar, gated
     - 640
     - 642.4
     - 703.5
     - 678.2
   * - controller port, ungated
     - 804
     - 663.1
     - 736.3
     - 677.0
   * - home queue, ungated
     - 191
     - 668.0
     - 690.9
     - 675.8
   * - home queue, gated
     - 2,476
     - 619.8
     - 707.7
     - 672.7
   * - bank slices, ungated
     - 48
     - 689.3
     - 781.9
     - 742.0
   * - bank slices, gated
     - 3,112
     - 636.0
     - 729.1
     - 680.9
   * - query register, ungated
     - 111
     - 707.3
     - 716.9
     - 712.2
   * - query register, gated
     - 257
     - 644.3
     - 649.7
     - 647.0

A scratch trial on the tree's database before repair put delay buffers ahead of
each clock gate whose registers came earlier than the ungated registers of
their unit (54 buffers on 84 gates, in steps of about 20 ps): setup TNS went
from -71,728.8 to -58,823.7 ps and WNS from -144.0 to -138.8 ps, and the
crossbar's paths left the 20 worst. It is not in the flow yet.

Shift-mode hold on functional inputs
------------------------------------

The shift mode's constraints time the functional inputs (``ctl_*``, ``bank_*``,
``ring_in_*``) against the first scan phase, from its mean arrival at the top's
registers. The scan flop's Liberty checks hold on D whatever its scan enable,
and the query FIFO's registers, now on the tree of ungated registers at the
west end, are clocked about 60 ps after that mean (more with the 5% derates),
so the shift-mode hold repair put up to nine delay cells on each
``ctl_qry_data`` bit (5,813 hold buffers in all). On global-route parasitics
the same cells cost the functional mode 742 ps:

.. code-block:: text

   ctl_qry_data[202] -> u_ctl_port/u_query/head_data[202]   slack -742.3 ps (SS, func)
     nine HB4xp67 delay cells, 95.8 to 131.4 ps each

The scan shift bench now drives these inputs at random on every shift edge,
and the top's eight chains still shift with 0 wrong bits on this run's
global-route netlist. To size the effect, a scratch run of the shift-mode hold
repair from this run's tree took those inputs out of the shift mode's timing
by a false path: 52 endpoints were short (scan inputs into the first register
of a chain, -151.8 ps) and 75 hold buffers went in. Its global route (the top's
stage script, same settings) then read:

.. code-block:: text

   Total         17316283       2814234           16.25%            10 / 10 / 302
   route_global: setup WNS -284.6 TNS -175030.0 hold WNS -150.4 ps, area 92020 um2, utilisation 62.4%

Such a false path is not the fix: sign-off keeps the hold check of every
clocked port ('constrained'). The fix is a tree that clocks the west end's
registers near the mean, so that the ports' hold needs a buffer or two, not
nine delay cells. The worst paths of the scratch route are the
``bank_vec_ready`` chains (-284.6 ps), the home queue's read-out
(``read_index`` to ``stage_word``, -241.3 ps) and the crossbar's heads to its
output registers (-209.1 ps).

Detailed route
--------------

The detailed route of this run's global route (13 threads) was stopped at the
session's landing after 2 h 46 min, in its 16th pass, without a saved
database. Violations after each pass:

.. code-block:: text

   33090  7601  6369  601  456  405  401  394  392  368  357  299  275  263  262

The last passes left shorts, mostly on M6 (114 after the 12th pass), M4 (63)
and M5 (62). Where they lie was not read, since the router writes its report
only at the end. The next run caps the router's passes so that the database is
saved with what is left, for a scripted repair.
