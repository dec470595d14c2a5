The top's whole sign-off runs, false data paths in shift mode, a floating rail
============================================================================

The build folder of runs/2026-12-21-rebuild-early-views.rst was still there, so
both levels' final databases of that record (flow scripts of commit b47d84c,
GDS merge of commit 93dc1d2, which left the GDS as it was) were taken to the
top's whole sign-off runs with both loads. Their misses were then read, and
three flow and constraint changes made from them, each tried on copies of the
build in folders of their own (the top's to global route, the tile's to the
end of its flow).

The top's whole sign-off runs
-----------------------------

``signoff run signoff/lakeshore_gse.toml -D load=LOAD -j N --record``, with the
sign-off configuration and bench of commit b84b073:

- Shift load (``-j 6``): SIGNOFF OPEN, 22 checks pass; open: routing, ir,
  lvs, slack, clocks, electrical, levels. It took 4 h 54 min: DRC ended at
  109 minutes, and the three exception audits (one a mode) took 72, 53 and
  about 66 minutes one after the other on one core. Its figures are in
  runs/signoff.csv (power 12.8 mW at TT for the top's own cells, setup
  -491.8 ps, hold -111.9 ps).

  .. code-block:: text

     hold/shift/FF: -0.11185 ns, u_tile7/adj_req_valid to g_bank[7].u_bank_port/adj_req_valid_q$_SDFFE_PN0P_/D; 914 of 22661 endpoints miss
     hold/shift/SS: -0.015255 ns, the same path; 1 endpoint
     output_hold/shift/FF: -0.02984 ns, u_ring_node/ring_out_data[9]$_DFFE_PP_/QN to scan_out[3]
     port_skew/func/SS/core_clk: 0.13742 ns (at most 0.041665), g_bank[1].u_bank_port/vec_req_valid_q$_SDFFE_PN0P_/CLK at 0.8151, mean 0.6777; 516 of 3956 port registers over
     drop/VSS: 13.415 % (at most 2), 93.9 mV at wire27481 (102.33, 93.42)
     routing: 37 shorts; Short M6 120, M5 66, M4 66, M3 27, M2 25, M7 1; Lef58EolKeepOut M5 9, M6 5; Lef58CutSpacingTable V4 5; Metal_Spacing M3 1
     lvs: 4 shorts: VDD to VSS to beat_waypoint174_y to beat_waypoint180_y, ring_data[28] to u_ring_node/net26402, net19907 to ring_data[85], net26581 to net29099
     levels: gse_tile: no run of its own has judged this GDS

  The shift mode's worst hold paths end on D pins, false under the changed
  constraints below. The levels item fails because the tile's GDS was written
  again at the start of this run (the GDS merge's script had changed in
  commit 93dc1d2, and a GDS carries its date), after the tile's recorded
  whole runs had judged the earlier one.

- The functional load's first run was killed by the kernel for memory after
  94 minutes: two whole top runs (each holding 12 to 13 GB in its main
  process) and a tile's detailed route (15 GB) had been started side by side
  on the 47 GB machine. Its second run (``-j 6``) reported every check up to
  ``slack`` and was stopped after 108 minutes, 15 minutes into its first
  exception audit, to give the memory to the tile's rerun: the audits run one
  a mode, one after the other on one core, and the shift-load run's took 72
  minutes for the functional mode, so this run could not have ended before the
  landing. Reported by the second functional
  run: lock, size, design, structure, bench, coverage, equivalence, gate-level
  simulation (24 of 24), RTL comparison, mutants, grid, power, crossings,
  placement, macros, DRC (303 of 1,512 windows), parasitics and corners pass;
  the LVS trace, electrical and slack are OPEN on their pending rows; the drop
  FAILs (no pending row named the functional load):

  .. code-block:: text

     fail drop/VDD: 5.9581 % (at most 2), 41.7 mV at g_bank[7].u_bank_port/_1224_ (581.742, 18.63)
     fail drop/VSS: 19.936 % (at most 2), 140 mV at clkbuf_3_5_1_top_core_clk_regs (378.54, 93.42)

- The timing items read the same in both runs (both time every mode at every
  corner with the tile's timing models): setup -491.7 ps at SS in func and
  capture (``ctl_qry_data[201]`` into the query FIFO, 4,388 of 22,674
  endpoints), output setup -169.6 ps (``bank_vec_ready[0]``), hold -3.7 ps at
  SS and -63.3 ps at FF in func (264 endpoints at FF, the worst into a scan
  flop's SI pin). The shift mode's items are within the 25 that pass.
- Electrical: 240 pins over the slew limit at SS (worst 934 ps at
  ``wire28823/A``) and 7 over the capacitance limit, in every mode.

The shift mode's false data paths
---------------------------------

A scratch session on the top's tree (``cts.odb`` of the last record, shift
constraints, FF) counted the shift mode's hold misses by their endpoint pin:
3,431 on scan flops' D pins (worst -134.7 ps), 10 on SI pins (-130.2 ps) and
10 on clock gates' enables (-37.8 ps). In shift mode scan_en is held at 1, and
every scan flop's next state is SE & SI | !SE & D, so a D pin is not sampled;
the scan chain check finds every scan flop's SE on scan_en without an
inversion, and the scan shift simulation shifts every chain with the
functional inputs changing at random on every shift edge and reads no wrong
bit. The timer keeps the D pin's checks all the same: SDFHx1's Liberty has
setup and hold arcs on D with ``when`` conditions on SE and one more without
any. The shift-mode hold repair had therefore put 6,256 delay cells on the
functional paths at the top (1,493 in the tile), and they cost the functional
mode about 600 ps of setup.

Both levels' shift constraints now declare the paths into scan flops' D pins
false, with the reason and the proof above them. Two forms were tried first:

- ``set_false_path -to`` all D pins: sign-off's constrained check failed the
  tile's ``ring_rst_n`` in shift mode, whose only paths end on the reset
  synchroniser's first stage, so the port lost its bound (``1 inputs have no
  set_input_delay: ring_rst_n``). The slack check passed all 45 items on the
  tile's routed database of the last record (the shift-mode hold miss of
  -2.5 ps was on a D pin).
- ``-from [all_clocks]``, to leave the unclocked reset ports their bound: the
  tile's shift-hold stage had not finished its first timing update after 30
  minutes (a few minutes with the first form), and sign-off's timing
  sessions slowed alike.

The committed form leaves each reset synchroniser's first stage out of the
list of D pins (one pin in the tile, two at the top). On the tile's routed
database of the last record, sign-off (``--only constrained,exceptions,sdc,slack``
on the shift load, which is no sign-off) then passed constrained (26 of 26),
exceptions (3 of 3; it notes the false path as one for the project to prove),
sdc (31 of 31) and every slack item, and failed only on the tile's pending
slack row, which nothing fails under any more.

The top from its floorplan to global route, on the tile's views of the last
record, with the first form (commit 9369e68, ``make top-route-global
NUM_THREADS=3`` in a folder of its own):

.. code-block:: text

   cts: setup WNS -121.0 TNS -28739.8 hold WNS -47.1 ps, area 91988 um2, utilisation 62.4%
   hold_shift_before: setup WNS 5.7 TNS 0.0 hold WNS -112.7 ps, area 91988 um2, utilisation 62.4%
   [INFO RSZ-0032] Inserted 246 hold buffers.
   hold_shift: setup WNS 5.7 TNS 0.0 hold WNS 4.0 ps, area 92013 um2, utilisation 62.4%
   route_global: setup WNS -246.0 TNS -149408.8 hold WNS -48.1 ps, area 92013 um2, utilisation 62.4%
   overflow: M2 14, M3 6, M4 52, M5 5, M6 213, M7 12; total 302

against 6,256 delay cells, -603.8 ps (TNS -517,357 ps) and 410 of overflow in
the last record. The worst paths now are the home list's read index, which a
chain of four BUFx16 repeaters (33 to 41 loads each) carries to the staging
words (-246.0 ps, with its capture clock 110 ps before its launch clock), and
the crossbar's ingress head into the egress data (-239.4 ps). Those are the
next setup work; detailed routing of this trial was not run.

The spine's floating VSS rail
-----------------------------

Both loads' drop peaked at the spine's lowest row: VSS 13.42% with the shift
load, 19.94% with the functional one, at y = 93.42 um. A scratch session read
the supply wires there: the row's VSS rail (M1 and M2, the full die width) had
no via up from M2 anywhere between the channels, because pdngen ends the M5
straps at their first via outside the tiles' supply halo (VDD at 93.67 um, VSS
at 93.94 um), and the rows start at the keep-out, 1.0 um above the tiles, at
93.42 um. That rail's cells were fed along the rail from the channels, up to
78 um away.

- The floorplan check (``scripts/check_floorplan.py``) holds every M2 rail
  segment to 12 um from a via up from M2. On the top's placed database of the
  last record it fails: ``1 over VSS at y 93.41 um (1.1 to 626.2): 78.4 um``;
  the tile's passes (1.4 um).
- The top's rows keep one row pair more than the keep-out above and below
  each tile (``flow/lakeshore_gse/floorplan.tcl``, and the query beats'
  waypoints follow). The new floorplan passes the check (8.5 um at most). A
  smaller supply halo (0.5 um) passed it too, but put M5 and M6 straps 0.65 um
  from the tiles' side edges, where the tiles have pins.
- The functional load's VDD drop (5.96% in the south strip, under tile 7's
  bank slice) is another matter: that row's rails reach the straps, and the
  strip has two M6 straps in its height. It was not read further.

The tile's last slew misses
---------------------------

The routed tile's 24 pins over the slew limit are the loads of one placement
buffer, 50 um from all 31 of them. The repair at global route had aimed 25%
under the limit and left the net alone. The routed ECO's apply session now
repairs slew and capacitance again on the extracted wires (10% under the
limits) where a block's setup sets ``route_eco_repair`` (the tile), legalises
only new and resized cells and routes the nets it touched again
(``flow/route_eco_apply.tcl``). On the routed tile of the last record the
repair found 3 slew violations and inserted 3 buffers; the first version,
which legalised every cell, moved enough of them to touch 666 nets (clock nets
too), and with the other cells held in place it touched 6. That trial was
stopped in its detailed route to start the rerun below.

The tile rebuilt with the changes
---------------------------------

``make tile-gds tile-views NUM_THREADS=8`` on the tile's changes (commit
d6c8a6f), from synthesis, in a folder of its own. Two earlier attempts of this
run were killed for memory in their detailed route, beside the top's sign-off
runs; the third ran after the functional-load run was stopped.

.. code-block:: text

   hold_shift_before: setup WNS 765.1 TNS 0.0 hold WNS -72.0 ps, area 6188 um2, utilisation 63.4%
   [INFO RSZ-0032] Inserted 973 hold buffers.
   route_global: setup WNS -17.3 TNS -17.3 hold WNS 2.0 ps, area 6285 um2, utilisation 64.4%
   detailed route: 14,063, 3,016, 2,530, 195, 14, 0 violations (57 minutes)
   route_eco_before: setup WNS -0.6 TNS -0.6 hold WNS -1.1 ps, area 6285 um2, utilisation 64.4%
   route_eco: setup WNS 6.9 TNS 0.0 hold WNS 1.3 ps, area 6285 um2, utilisation 64.4%
   route_eco_shift: setup WNS 765.0 TNS 0.0 hold WNS 1.3 ps
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   route_eco: 8 nets routed again after the slew repair
   detailed route of the ECO: 536, 287, 266, 0 violations (about 20 minutes)
   final SS: setup WNS 6.6 hold WNS 4.9 ps
   final FF: setup WNS 71.1 hold WNS 1.3 ps

The shift-mode repair put in 973 delay cells, against 1,493: the rest mend
the chains between the core and ring trees and the clock gates' enables. The
ECO's detailed route of eight nets reported 536 violations after its first
pass and none after its fourth; why the first pass left so many was not read.

Sign-off of the rebuilt tile, whole, with both loads, at commit 3cd3381
(``signoff run signoff/gse_tile.toml -D load=LOAD -j 7 --record``, the two
runs side by side, about 16 minutes each; runs/signoff.csv renewed):

.. code-block:: text

   SIGNOFF PASS gse_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gse_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001757 hold_slack_ns=0.001776 power_mw=18.307 (func), 5.8409 (shift)
   drop/VDD 0.2 %, drop/VSS 0.213 % (1.49 mV) with the functional load; 0.040 % and 0.045 % with the shift load
   drc: 36 of the die's 120 windows; 22109 markers in 13 rules that stock blocks break too, not judged

The exceptions check notes the shift mode's false path as one for the project
to prove; the proof stands in the shift constraints above it. The top's
recorded runs read the tile's earlier build, whose GDS this run did not judge.
