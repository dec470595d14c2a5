Scan enable and test mode timed against their budget
=====================================================

Every mode of both levels holds ``scan_en`` and ``test_mode`` by case analysis (0 and 0 in func, 0
and 1 in capture, 1 and 1 in shift). A constant pin has no timing arcs, so the 4 ns input delay
that both levels' budgets give the two ports was read and never used: no mode timed ``scan_en``
to a scan flop's SE pin, a clock gate's test enable or a clock multiplexer's select, for setup or
for hold. This record gives the view that times them, the repair that it asked for at both
levels, and the project's check that reads it.

The view
--------

``constraints/NAME.scan_enable.sdc`` (both levels) is the shift mode's file without the two case
analyses. The clock multiplexers' selects are held at their own pins instead, with the values
they have with both ports at 1, so that every register is clocked by its partition's phase and
the clock network stays defined. ``constraints/clock_mux_selects.tcl`` finds the selects by the
timing graph: a cell on a clock path (from every clock source, through wires and cells without
timing checks, so registers, latches and clock gates end the walk) whose other inputs reach
``test_mode`` or ``scan_en``. In the tile these are the two AO21 gates' A2 pins (held at 0) and
the AND3 gate's A and C pins (held at 1) that synthesis made of the two multiplexers; in the top,
six pins of its own two multiplexers. The budget counts from ``scan_clk`` (tile) and
``scan_clk0`` (top); at the top the tiles on phases 1 to 3 take the two ports on their own
phase's edge at the cluster's pin, as their ``scan_in`` pins do, and paths between two phases
are not timed in the view, since the test procedure changes either port only while every phase
is stopped.

The view is no mode of the chip and sign-off does not read it. The flow and the project's check
read it, and each makes every path that starts at a register or another input false, so that
only the two ports' paths are timed.

At the tile's tree
------------------

The tile's tree database (flow of commit e9e5013, whose tile stages up to the tree are unchanged since; 8 threads), in the view with placement
parasitics, one corner a session:

.. code-block:: text

   RESULT SS SE pins 7912 hold worst -37.939819 at msg_in_data_q[36]$_DFFE_PP_/SE (63 negative) setup worst 3212.981934 at u_candidate_filter/u_cand_gate.u_icg/SE
   RESULT FF SE pins 7912 hold worst -34.248661 at msg_in_data_q[36]$_DFFE_PP_/SE (59 negative) setup worst 4401.143555 at u_candidate_filter/u_cand_gate.u_icg/SE

The failing flops sit on the port buffer's own net, next to the pin, and their clock arrives
later than the mean that the input delay counts from (290 ps at the flop against 227 ps at the
reference flop at FF; ``scan_en`` reaches the SE pin 39 ps after the pin).

A search with ``-from`` either port in an openroad session did not end within minutes on this
database, while a full timing update took 4 s, so the flow's session and the check read the
view with every other start point false and take the ports' figures from the whole report.

At the top's tree
-----------------

The top's shift-hold database on the tile's early views:

.. code-block:: text

   scan_enable_before: setup WNS -261.8 TNS -300.5 hold WNS -404.1 ps, area 92009 um2, utilisation 62.4%

Setup: placement's design-rule repair drives ``scan_en`` through a chain of 40 ``BUFx24``
buffers, one after another along the rows, each with 45 to 72 loads. ``u_tile3/scan_en`` is at
its end, 3.12 ns after the pin at SS. The tile's model holds 2,251 ps of setup at that pin against
its ``core_clk`` pin (the tile's own ``scan_en`` tree), and the bound of one shift period between
a shift phase and a functional clock (``-ignore_clock_latency``) is then missed by 262 ps.

Hold: ``u_tile4/scan_en`` (phase 3) missed by 404 ps: the port counts from the phase's edge at
the pin, and the tile's model holds its own clock insertion at that pin. A first hold repair on
its own resized 101 cells and inserted no buffer, leaving -103.6 ps at ``u_tile0/scan_en``, since
the setup paths through the same nets were failing.

The repair
----------

``flow/scan_enable.tcl`` runs after the shift-mode repair in the shift-hold stage of both levels:
setup repair with 50 ps of margin, then hold repair with 10 ps, both on the two ports' paths
alone.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - setup repair
     - hold repair
     - after
   * - tile
     - setup +350.7 ps, hold -37.7 ps (68 endpoints)
     - none needed
     - 4 buffers
     - setup +350.7 ps, hold +20.7 ps
   * - top
     - setup -261.8 ps, hold -404.1 ps
     - 2 buffers, 38 cells to a faster threshold, 2 upsized
     - 11 buffers (233 endpoints)
     - worst setup in the view +41.1 ps, hold +23.6 ps

The top's setup figure is the view's worst path after the repair, and that path is not one of
the two ports': it runs from ``ring_rst_n`` into tile 7's ring pin (setup in the view times every
path; the next build, with a tree for ``scan_en``, read the same +41.1 ps on it). ``scan_en``'s
own slack after the repair was not read from this build's report, which the next build
overwrote. The chain of 40 buffers stayed and the repair only sped it up; a tree replaced it in
the next build (run record *The top's scan-enable tree and the crossbar's disc at global
route*).

The project's check
-------------------

``make scan-enable-timing`` reads each level's routed netlist and the functional sign-off run's
parasitics at SS and FF, one session a level and corner (``scripts/scan_enable_timing.tcl``; the
cluster with every tile as its netlist). It fails on a negative setup or hold slack from either
port, on an SE pin or clock gate test enable with no path from ``scan_en``, on a port with no
timed path, on a select it cannot find or read, on a driver without parasitics and on a file it
cannot read. It prints each port's endpoints, worst slack and the delay of the worst path from
the pin, and the delay from the pins to each held select.

``make scan-enable-timing-test`` runs three bad inputs in development mode (no parasitics, never a
pass), each of which fails on its own line, and the placed tile's netlist with the view as
committed has no failing line:

.. code-block:: text

   FAIL: setup slack -1829.8 ps from scan_en
   late_budget: rejected as expected
   FAIL: no scan flop in the netlist
   no_scan_flops: rejected as expected
   FAIL: cannot read tests/cases/scan_enable_missing.v
   missing: rejected as expected

The placed tile without parasitics: setup from ``scan_en`` +3,670.2 ps (7,912 endpoints, the
latest 2,233.4 ps from the pin, at the candidate filter's clock gate), hold +58.0 ps; from
``test_mode`` (71 endpoints, the ring node's reset bypass) +5,586.0 ps and +123.2 ps.

The routed tile
---------------

The tile rebuilt this session with the stage (flow of commit 24a2de0; its scan-enable session
inserted the same 4 buffers, +20.7 ps), routed and signed off, in ``make scan-enable-timing-tile``
on sign-off's netlist and parasitics (functional-load run of commit c76be4d):

.. code-block:: text

   scan-enable gse_tile SS setup from scan_en: 7912 endpoints, worst slack 2770.6 ps at u_candidate_filter/u_cand_gate.u_icg/SE, path delay 2994.8 ps from the pin, 0 failing
   scan-enable gse_tile SS setup from test_mode: 71 endpoints, worst slack 5154.6 ps at u_ring_node/u_crossing.status_ring[19]$_SDFFE_PN0P_/D, path delay 559.9 ps from the pin, 0 failing
   scan-enable gse_tile SS hold from scan_en: 7912 endpoints, worst slack 44.1 ps at u_distance_array/g_lane[1].u_lane/g_beat[0].g_part[0].stored[6]$_DFF_P_/SE, path delay 135.1 ps from the pin, 0 failing
   scan-enable gse_tile SS hold from test_mode: 71 endpoints, worst slack 338.6 ps at u_ring_node/expect_data$_SDFFE_PN0P_/D, path delay 224.4 ps from the pin, 0 failing
   scan-enable gse_tile SS: PASS
   scan-enable gse_tile FF hold from scan_en: 7912 endpoints, worst slack 11.0 ps at msg_in_data_q[36]$_DFFE_PP_/SE, path delay 93.3 ps from the pin, 0 failing
   scan-enable gse_tile FF hold from test_mode: 71 endpoints, worst slack 186.1 ps at u_ring_node/u_crossing.status_ring[32]$_SDFFE_PN1P_/D, path delay 125.1 ps from the pin, 0 failing
   scan-enable gse_tile FF: PASS

Its first run failed on 326 drivers without parasitics: every one an idle spare cell's output or
a buffer with no load, which need none. The check now counts those apart and fails only on a
driver with loads.

The tile's own ``scan_en`` tree is also a chain: its select of the clock multiplexers sees the
change 2.3 ns after the pin at SS, and the furthest clock gate 3.0 ns.

The check was not run on a routed tile without the repair; its failing cases are the three bad
inputs above, and the view's own report before the repair (-37.7 ps at the tile's tree).

The top
-------

The top of this session (on the tile's early views) went through the stage: worst setup +41.1 ps
in the view (on ``ring_rst_n``, above) and hold +23.6 ps (2 setup buffers, 38 cells to a faster
threshold, 2 upsized, 11 hold buffers). It has not been routed to its final database, so the
cluster's check (``make scan-enable-timing-top``, the tiles as their netlists) has not run.
