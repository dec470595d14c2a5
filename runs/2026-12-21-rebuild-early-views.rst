Both levels rebuilt: tile repair margins, the top on the tile's early views
=========================================================================

The build folder of the last records was gone at the start of this run, so
both levels were rebuilt from the repository (commit 4c90faa and the scan
order fix of the next commit). Three flow changes went in first, each from a
figure of the last tile sign-off run (runs/2026-12-20-tile-threshold-swaps.rst)
or from the length of the chain of stages.

Tile repair margins
-------------------

The tile's global-route repair now aims under the limits by margins that stand
for what the estimates miss against the routed wires (``flow/gse_tile/setup.tcl``):

- slew: 25% under the 320 ps limit (the routed tile had 202 pins over it, worst
  408 ps, 27% over, on placement buffers' nets of 27 to 55 loads);
- setup: 15 ps above zero slack (-18.1 ps before the routed threshold swaps);
- shift-mode hold: the shift session's repair keeps 6 ps instead of 4 (routed
  miss -1.0 ps at FF on ``msg_in_data[40]``).

A margin of 10 ps for shift-mode hold was tried first and put in 3,099 hold
buffers (area 6,188 to 6,414 um2, utilisation 65.7%) for a 1 ps miss; with 6 ps
the repair put in 1,493:

.. code-block:: text

   hold_shift_before: setup WNS 396.2 TNS 0.0 hold WNS -151.2 ps, area 6188 um2, utilisation 63.4%
   [INFO RSZ-0032] Inserted 1493 hold buffers.
   hold_shift: setup WNS 395.3 TNS 0.0 hold WNS 6.0 ps, area 6297 um2, utilisation 64.5%
   route_global_first: setup WNS -43.9 TNS -1434.6 hold WNS -4.6 ps, area 6297 um2, utilisation 64.5%
   [INFO RSZ-0038] Inserted 100 buffers in 64 nets.
   route_global: setup WNS -24.3 TNS -75.9 hold WNS -3.4 ps, area 6324 um2, utilisation 64.8%

The setup repair reached -7.2 ps before the hold repair and legalisation; the
worst path at the stage's end is now the input ``vec_query`` (400 ps budget)
into ``u_distance_array/reserved[2]``, whose port buffer drives 25 fF of wire
(208 ps of slew at the first gate) with RVT and LVT cells on the way, which the
routed ECO's threshold swaps can take. The last run's worst input,
``adj_req_ready``, is at +10.5 ps.

The top on the tile's early views
---------------------------------

The top's chain (synthesis to global route about 1.5 hours, detailed route
over 2 hours) could not start before the tile's detailed route had ended and
its views were written. The tile now writes a second set of views after its
tree (``build/gse_tile/early``); the top is placed, given its tree and routed
on them, and its routed ECO, final stage, GDS and sign-off read the routed
tile's views. Only the timing models differ between the two sets: the abstract
obstructs M1 to M6 over the whole tile and the pins are placed by the
floorplan, and the top's routed ECO stage fails if the two abstracts differ.

The tile's early views came out byte for byte the same in three builds, with 8
and 10 threads, so the top's stages did not rerun when the tile's later stages
changed.

Scan order after the tree
-------------------------

The top's tree stage stopped:

.. code-block:: text

   Error: cts.tcl, 27 order_scan_chains_by_clock: no scan_out load on the tail of chain 0

The design repair had put two long-wire repeaters between chain 0's last flop
(``g_bank[0].u_bank_port/vec_data_q[211]``) and ``scan_out[0]``, and the
reorder looked only for the port or the port's own buffer. It now follows every
buffer from the port back to the tail.

The top's input ports and its tree
----------------------------------

The top's tree stage, on the early views:

.. code-block:: text

   place_detail: setup WNS 1.9 TNS 0.0 hold WNS 31.7 ps, area 91099 um2, utilisation 61.8%
   cts_tree: setup WNS -107.7 TNS -59615.5 hold WNS -156.1 ps, area 91487 um2, utilisation 62.0%
   [INFO RSZ-0032] Inserted 14 hold buffers.
   cts: setup WNS -112.5 TNS -20313.1 hold WNS -71.5 ps, area 91973 um2, utilisation 62.3%
   hold_shift_before: setup WNS 6.6 TNS 0.0 hold WNS -165.3 ps, area 91973 um2, utilisation 62.3%
   [INFO RSZ-0032] Inserted 6256 hold buffers.
   hold_shift: setup WNS 6.6 TNS 0.0 hold WNS 3.5 ps, area 92611 um2, utilisation 62.8%
   route_global: setup WNS -603.8 TNS -517357.2 hold WNS -76.1 ps, area 92611 um2, utilisation 62.8%

A scratch session on the tree before repair (``clock.tcl`` run alone on the
placed top and saved) counted the functional inputs' hold misses in the
functional mode: 3,352 endpoints at SS (worst -199.1 ps) and 3,384 at FF (worst
-163.0 ps), the bank slices' response registers and the controller port's
FIFOs among them. Two paths read in full at SS:

.. code-block:: text

   ctl_qry_data[227] -> u_ctl_port/u_query/tail_data[227]        slack -90.1 ps
     budget from u_home_queue/u_merge/g_link[7].head_data_q[13]/CLK   578.7 ps (early)
     data: port buffer, NOR2, AOI21                                     75.2 ps
     capture clock: root, multiplexer, seven delay buffers, ten tree levels   731.1 ps (late)
   bank_vec_data[100] -> g_bank[0].u_bank_port/vec_data_q[100]  slack -55.3 ps
     budget from the same register                                     578.7 ps (early)
     capture clock: a leaf buffer with a 96.4 ps arc (a long wire to the slice's gate), gate, three levels   696.0 ps (late)

The budgets count from a register at the mean arrival, and the timer gives no
reconvergence credit between that register's clock path and the capturing
register's: the path through the clock port and multiplexer alone differs by
37 ps between early and late with the 5% derates. With a zero minimum input
delay, every input needs a data path longer than the capture register's late
arrival less the reference's early one, plus 8 ps of uncertainty: about 70 ps
for a register at the mean (10% of a 650 ps insertion), and 130 to 200 ps for
registers clocked 60 to 120 ps after it. The tree stage's hold repair ended
with RSZ-0064 (unable to repair all hold checks within margin) after 14 buffers
and 71 resized cells, at -35.2 ps by its own count, and the stage ended at
-71.5 ps at SS after the setup repair that follows it. Why the repair stopped
there was not read. The shift session, which does not see the functional
mode's setup, then put in 6,256 delay cells (on the scan clock's longer
insertion, 924 ps in the last record), and those cost the functional mode
603.8 ps of setup on global-route parasitics:

.. code-block:: text

   ctl_qry_data[201] -> u_ctl_port/u_query/head_data[201]   slack -603.8 ps (SS, func)
     seven HB4xp67 delay cells of 89 to 139 ps each, two buffers

A scratch trial that gave each group of failing input registers a copy of its
leaf buffer one level higher up the tree did not help: the higher buffer sits
far from the registers, and the copy's arc (134 ps) took back what the level
saved (``ctl_qry_data[227]`` went from -90.1 to -103.2 ps). The fix needs the
input registers clocked ahead of the mean by a branch of their own, built with
the tree, or a shorter tree: that is open.

The tile routed
---------------

``make tile-gds NUM_THREADS=10``: the detailed router reached no violation in
five passes and 1 h 18 min (15,012, 3,186, 2,856, 4, 0), against 1 h 56 min on
11 threads in the first routed record. The routed ECO's threshold swaps took
setup from -25.8 to +1.4 ps in the flow's view; one hold endpoint at FF kept
-0.3 ps:

.. code-block:: text

   route_eco_before: setup WNS -25.8 TNS -185.7 hold WNS -7.2 ps, area 6324 um2, utilisation 64.8%
   max swaps at SS, pass 1: 19 endpoints, 55 cells
   slew swaps, pass 1: 2 drivers, 1 swapped
   min swaps at FF, pass 1: 6 endpoints, 6 cells
   route_eco: setup WNS 1.4 TNS 0.0 hold WNS -0.3 ps, area 6324 um2, utilisation 64.8%

The routed tile's abstract is byte for byte its early one.

Sign-off with both loads on that database (``signoff run signoff/gse_tile.toml
-D load=LOAD -j 2 --record``) was stopped after 31 minutes, once its slack and
electrical checks had reported, because the ECO stage was changed (next
section); 22 checks had passed by then in each run. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - last record
     - this run
   * - slew over 320 ps
     - 202 pins at SS, worst 408 ps
     - 24 pins at SS, worst 360 ps, all on one net: ``u_neighbour_queue/net794``,
       a placement buffer (BUFx5, SL already) with 31 loads
   * - setup at SS, func and capture
     - -3.0 ps, 2 endpoints (``adj_req_ready``)
     - -1.7 ps, 1 endpoint (``vec_ready`` output)
   * - hold at FF, shift mode
     - -1.0 ps (``msg_in_data[40]``)
     - -2.5 ps, 2 endpoints (``msg_in_data[39]``)

Sign-off read the worst setup path 1.7 ps short where the flow read it 1.4 ps
long, and the routed ECO never reads the shift mode.

The routed ECO, second version
------------------------------

- Setup swaps now take every path within 5 ps of zero slack, for the difference
  between sign-off's extraction and the flow's.
- Setup swaps leave the hold buffers (``hold*``) alone: some hold paths of the
  shift mode, which the functional session does not see.
- A second session (``flow/route_eco_shift.tcl``) applies the functional
  session's swaps, reads the shift constraints and the same extracted wires, and
  slows the cells of failing hold paths at FF by one flavour, except the cells
  on functional paths within 20 ps of missing setup, which the first session
  lists. The apply session applies both sets of swaps.

On the tile (``make tile-gds``, scripts of commit a22a883) setup went to +6.1 ps
in the flow's view with 81 swaps. The shift session read five failing hold
endpoints at FF and swapped nothing: a scratch copy of the session that printed
their paths found every cell on them regular-Vt already, so no slower flavour
is left; the misses need more delay, that is new cells and new routing:

.. code-block:: text

   route_eco_setup: setup WNS 6.1 TNS 0.0 hold WNS -7.2 ps, area 6324 um2, utilisation 64.8%
   route_eco_shift_before: setup WNS 397.9 TNS 0.0 hold WNS -4.6 ps, area 6324 um2, utilisation 64.8%
   min swaps at FF, pass 1: 5 endpoints, 0 cells

   msg_in_data[39] -> msg_in_data_q[39]   -4.6 ps   input1518 BUFx4_R, _1067_ AO21x1_R
   msg_in_data[42] -> msg_in_data_q[42]   -3.3 ps   input1522 BUFx4_R, _1059_ AO21x1_R
   msg_in_data[37] -> msg_in_data_q[37]   -1.3 ps   input1516 BUFx4_R, _1071_ AO21x1_R
   vec_last -> u_distance_array/port_last  -0.7 ps   input1852 BUFx4_R
   a scan step in lane 31                   -0.3 ps   SDFHx1_R

The top routed
--------------

``make top-route NUM_THREADS=13`` from the global route above (410 of overflow
after ten congestion iterations: M6 276, M4 89, M2 23), with the router capped
at twelve passes after its first (commit c1e72f9): 1 h 30 min, and the database
was saved with 321 violations:

.. code-block:: text

   31727  7364  6150  584  434  416  410  410  402  396  396  348  321

   Short 301, Lef58EolKeepOut 14, Lef58CutSpacingTable 5, Metal Spacing 1
   by layer: M6 121, M5 75, M4 66, M3 28, M2 25, V4 5, M7 1
   with a tile's obstruction as one source: 264 (tile 2 111, tile 1 78, tile 0 43, tile 5 19)

Most of what is left lies against the tiles' abstracts, whose obstruction
covers every layer from M1 to M6 up to the tile's edge, where the pins are. How
the router reaches the pins there was not read further.

The routed ECO (scripts of commit a22a883, the routed tile's views):

.. code-block:: text

   route_eco_before: setup WNS -620.1 TNS -583877.2 hold WNS -72.8 ps, area 92611 um2, utilisation 62.8%
   max swaps at SS, pass 1: 2000 endpoints, 4864 cells
   max swaps at SS, pass 6: 2000 endpoints, 188 cells
   route_eco_setup: setup WNS -441.6 TNS -307698.7 hold WNS -72.8 ps, area 92611 um2, utilisation 62.8%
   slew swaps, pass 1: 573 drivers, 564 swapped
   min swaps at FF, pass 1: 888 endpoints, 791 cells
   route_eco: setup WNS -441.6 TNS -312684.8 hold WNS -64.4 ps, area 92611 um2, utilisation 62.8%
   route_eco: 20172 cells on paths within 20 ps of missing setup
   route_eco_shift_before: setup WNS 20.3 TNS 0.0 hold WNS -101.9 ps, area 92611 um2, utilisation 62.8%
   min swaps at FF, pass 1: 1771 endpoints, 796 cells
   route_eco_shift: setup WNS 20.3 TNS 0.0 hold WNS -101.9 ps, area 92611 um2, utilisation 62.8%
   final SS: setup WNS -441.6 hold WNS -3.7 ps
   final FF: setup WNS -4.3 hold WNS -64.4 ps

The top's GDS
-------------

The first GDS of the top placed six of its eight tiles one tile away from their
places: the three flipped orientations (FN for tiles 2 and 3, FS for 4 and 5, S
for 6 and 7) were flipped about the DEF location:

.. code-block:: text

   u_tile2 FN at (319.608, 20.016): GDS box (178.344, 20.016; 319.608, 92.376)
   u_tile4 FS at (13.2, 164.736):   GDS box (13.2, 92.376; 154.464, 164.736)

KLayout had warned ``Macro not found in LEF file: gse_tile - creating dummy
macro``: the Makefile named the tile's LEF by a relative path, and the reader
takes relative LEF paths from the DEF's folder, so it flipped a macro of no
size. The paths are absolute now, and the GDS script holds every block instance
to the box that the DEF and the block's LEF give it. On the same DEF the script
reports the six misplaced tiles with the relative path and exits 1, and passes
with the absolute one. A sign-off run had started on the first GDS and was
stopped after 9 minutes; the one below ran on the second.

The top's bench and its gate-level runs
---------------------------------------

The first sign-off run of the top (stopped, see above) failed every gate-level
run of both netlists at time 0:

.. code-block:: text

   [0] %Error: gse_neighbour_queue.sv:100: Assertion failed in lakeshore_gse_tb.dut.u_u_tile7.u_neighbour_queue

The sign-off's gate-level runs start every register from a random value
(``+verilator+rand+reset+2``); its RTL runs do not. The RTL bench binary of the
same run, started with that option, stopped at time 0 as well, on other units'
checks (``gse_expander.sv:311`` in tile 7, ``gse_link_fifo.sv:76`` in a crossbar
ingress, ``gse_neighbour_queue.sv:100``). Each unit's assertions are disabled
by its own reset input only, and at the top that input comes through four
register stages, which hold random values until the port reset has passed them.
The shift-load activity run of the routed netlist stopped at 163 ns on the
expander's check in tile 1, during the scan shift, which loads every flop with
pattern bits. The top's bench now holds every assertion off from time 0 until
48 core cycles into the reset, and from the start of the shift until 48 core
cycles into the resets that follow it (commit 4b57ee7). ``signoff run
signoff/lakeshore_gse.toml --only gatesim`` then passed all 24 runs (12 tests
on the synthesised and the routed netlist).

Sign-off of the top
-------------------

The top's sign-off configuration also lists its scan lockup latches, as the
tile's does, and the crossings that the first run drew (commit 9407d56):

- 7,295 paths in each of func and capture between the top's registers and the
  tiles' pins, which the tile's timing model times against its functional clock
  and its scan phase together (``core_clk+scan_clk3``); a scan of the run's
  crossing table found every one between a register and a pin of the same
  functional clock;
- the ring reset into each tile's ``ring_rst_n`` pin, which the tile
  synchronises itself;
- two handshake names of the ring node that match nothing were dropped.

``signoff run ... --only crossings,structure`` then passed both checks.

The shift-load variant (``-D load=shift --only power,ir``, bench of commit
4b57ee7):

.. code-block:: text

   power: 59.77 mW at TT (each tile counted with the 5.869 mW of its own shift-load run)
   drop/VDD passes
   drop/VSS: 13.451 % (at most 2), 94.2 mV at wire27481 (102.33, 93.42)

The worst VSS point lies in the spine's lowest row, just above tile 0's top
edge. Why VSS drops there and VDD does not was not read.

Project scripts on the final databases
--------------------------------------

- ``make scan-check-tile scan-shift-tile scan-check-top scan-shift-top``: pass;
  every chain of both levels shifts with 0 wrong bits (tile 981 to 982 flops,
  top 1,180 to 1,181).
- ``make slvt``: tile 96 of 42,126 cells (0.23%), the top's own 8,235 of 77,974
  (10.56%), the cluster 9,003 of 414,982 (2.17%); limit 28%.
- ``make flat-timing``: the func and capture sessions ran on the first sign-off
  run's SPEF; that run was then started again, which emptied its folder, so the
  shift sessions failed to read the SPEF and were run again into their own
  folders (``FLAT_MODES=shift FLAT_DIR=build/flat-shift
  REPORT_DIR=build/reports-shift``) on the second run's extraction of the same
  database:

  .. code-block:: text

     func setup SS -416.8/-245359.7, func hold SS -83.2/-18213.8, func hold FF -104.7/-27961.1 (ring_clk -22.3)
     capture setup SS -415.0/-242393.0 (ring_clk -72.6), capture hold SS -87.5/-20735.6, capture hold FF -107.6/-32089.3
     shift setup SS -72.6/-1216.7, shift hold SS -120.7/-18628.6, shift hold FF -175.9/-142482.0 (scan_clk0; scan_clk1 to 3 +0.6)
     FAIL: 15 drivers without parasitics and 5470 with some loads without

- ``make clock-report`` (insertion and spread in ps, SS/FF):

  .. code-block:: text

     gse_tile: core_clk 60/43 (mean 311/178), ring_clk 11/8 (mean 100/58), scan_clk 219/130 (mean 424/243)
     flat func SS core_clk: own 9,316 registers 620.1 to 815.1 (mean 677.7), tiles' 61,864 registers 523.5 to 689.8 (mean 604.9)
     lakeshore_gse shift SS scan_clk0: 9,454 registers 589.1 to 1231.4 (mean 1092.0)
     FAIL: flat shift SS: not measured, build/flat/shift-SS.clocks missing

  The report fails on its flat shift rows, which it reads from the first flat
  timing call's folder.

The top's whole sign-off run
----------------------------

``signoff run signoff/lakeshore_gse.toml -D load=func -j 12 --record`` on the
routed top (bench of commit 4b57ee7, configuration of commit 9407d56) was
stopped at this landing after 67 minutes, before its timing, power, drop,
routing and level checks had reported, so it wrote no verdict and no rows to
runs/signoff.csv. Its DRC alone took 45 minutes on 303 of the die's 1,512
windows; the timing sessions then ran one at a time behind the power analysis.
What it reported:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, gatesim (24 of 24),
         rtl, mutants, crossings, grid, macros, placement
   PASS  drc items (303 of 1512 windows; 168,466 markers in 15 rules that stock blocks break)
   FAIL  drc: nothing fails under the pending row lakeshore_gse:drc: remove the row
   OPEN  lvs: 4 shorts: VDD to VSS to beat_waypoint174_y to beat_waypoint180_y,
         ring_data[28] to u_ring_node/net26402, net19907 to ring_data[85], net26581 to net29099
   N/A   frozen, rebuilt, antenna

The drc row was removed from the pending list after the run. The shift-load
variant ran as a whole once, on the bench before commit 4b57ee7, and was stopped
in its DRC after 17 checks, when the functional run was started again with more
jobs; its power and drop come from the ``--only power,ir`` run above.

Known duplication
-----------------

The shift-mode hold session of the routed ECO (``flow/route_eco_shift.tcl``)
reads the kit and the shift mode's clock-gate libraries with the same 25 lines
as the shift-mode hold stage (``flow/hold_shift.tcl``). Folding them into one
procedure of the flow library changes the key of every stage of both levels,
so that the next build would route both again; it is left for the next change
that reruns the levels from their trees.
