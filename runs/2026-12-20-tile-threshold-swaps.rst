Tile: threshold swaps on the routed wires
=========================================

The routed ECO of the last record repaired with buffers and resized cells and
then routed the changed nets again; its detailed route walked the whole tile
with 1,310,541 violations in its first pass and crashed. This run replaces it
with swaps between the kit's threshold flavours, which share their layout, so
that the routed wires stay as they are (``make tile-gds NUM_THREADS=4``,
scripts of commit 02a376e).

Method
------

The ECO stage extracts the routed tile and, on those parasitics:

- setup at SS: every cell that drives a pin of a failing path, from the
  endpoint back to the launching register's output, goes one flavour faster
  (R to L, L to SL), for up to six passes;
- slew: the drivers of nets whose loads exceed the limit go one flavour faster,
  for up to two passes;
- hold at FF: the cells of failing hold paths go one flavour slower, and the
  pass is undone if setup at SS falls below its value before the pass.

OpenROAD's own ``repair_timing -sequence vt_swap`` stopped with a segmentation
fault on this database, with and without ``-match_cell_footprint`` (the kit's
Liberty has no footprints), so the swaps are the stage's own.

.. code-block:: text

   route_eco_before: setup WNS -18.1 TNS -247.3 hold WNS -1.6 ps, area 6264 um2, utilisation 64.1%
   max swaps at SS, pass 1: 47 endpoints, 96 cells
   max swaps at SS, pass 2: 7 endpoints, 2 cells
   max swaps at SS, pass 3: 5 endpoints, 0 cells
   route_eco_setup: setup WNS -7.1 TNS -17.4 hold WNS -1.6 ps, area 6264 um2, utilisation 64.1%
   slew swaps, pass 1: 10 drivers, 9 swapped
   slew swaps, pass 2: 8 drivers, 0 swapped
   min swaps at FF, pass 1: 1 endpoints, 1 cells
   route_eco: setup WNS -7.1 TNS -17.4 hold WNS 0.4 ps, area 6264 um2, utilisation 64.1%
   route_eco: 106 cells swapped

What is left
------------

- Setup: five endpoints, all behind the input ``adj_req_ready`` (500 ps of
  external delay, then a hold buffer, the port buffer and four gates, all SL
  already) to ``u_expander/adj_req_vertex_q[*]``. No flavour is left to take;
  the path needs sizing or a shorter cone, which means new routing.
- Slew: the worst loads fell from 420 to 408 ps. The slow edges come from the
  wires, not the drivers, so a faster driver barely changes them; they need
  repeaters, which means new routing.
- Shift-mode hold at FF (``msg_in_data[40]``) is not in this session, which
  reads the functional constraints only.

The GDS
-------

The first GDS of the swapped tile lacked 11 M2 shapes that the database holds
(sign-off's LVS trace, item gds/wires). KLayout warned eleven times that it
joined a path "because of short-edged begin or end segments" on M2. The DEF of
the swapped database carried 6,658 zero-extension points against 2,164 in the
DEF of the routed one: extraction reorders the database's wires, and the stage
had saved the database after extracting. The stage now runs in two sessions:
the first extracts, chooses the swaps and writes them to a file; the second
applies them to the routed database with ``swapMaster`` and saves it. The GDS
then streamed with no joined path.

The tile's timing models changed by this (the LEF did not), since the final
stage now extracts wires in their routed order, so the top was started again
from its floorplan.

Sign-off with both loads
------------------------

``make signoff-tile SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` ran both loads
on this database and renewed runs/signoff.csv, the shift load's rows for the
first time. Both verdicts are OPEN with 25 checks passed, on slack and
electrical only:

.. list-table::
   :header-rows: 1

   * - item
     - functional load
     - shift load
   * - setup at SS, func and capture
     - -3.0 ps, 2 endpoints (``adj_req_ready``)
     - the same
   * - hold at FF, shift mode
     - -1.0 ps, 3 endpoints (``msg_in_data[40]``)
     - the same
   * - slew over 320 ps
     - 202 pins at SS, 211 at FF, 151 at TT; worst 408 ps
     - the same
   * - static drop, worst rail
     - 0.21% (VSS 1.49 mV, VDD 1.40 mV)
     - 0.05% (0.32 mV)
   * - power at TT
     - 18.43 mW
     - 5.78 mW
   * - LVS trace, DRC, equivalence, gate-level simulation, crossings, clocks
     - pass
     - pass

Sign-off's setup figure (-3.0 ps) is milder than the flow's own (-7.1 ps) on
the same path; the flow's constraints add 5% derates to cell and net delays.
