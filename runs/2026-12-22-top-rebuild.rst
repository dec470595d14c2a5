The top rebuilt with the closure changes
========================================

Both levels were rebuilt from an empty build folder on 2026-12-22 (a new
machine: no earlier build survived), the top from synthesis with the RTL of
the closure work (the home list's read index and the bank slices' select
registers replicated, the crossbar's ingress heads with a registered
destination, the STATUS reset value), the spare cells, the strip's denser
power grid, its own clock trunks (runs/2026-12-22-top-clock-trunks.rst), the
routing changes at the tiles' edges, and the routed ECO's repair. Stages up to
the clock tree ran with the flow of commit 7f525ad, the global route with the
repair of commit 926be4c (hold left out, see below), each on 6 threads; the
figures are the stages' own reports (``build/lakeshore_gse/*.timing.rpt``),
on placement estimates up to the tree and on global-route parasitics after.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (TNS)
     - hold WNS
     - area, utilisation
   * - placement
     - -0.8 ps (ideal clocks)
     - +31.7 ps
     - 91,238 um2, 61.9%
   * - clock tree, after its repair
     - -21.7 ps (-862.3 ps)
     - -36.3 ps at FF
     - 92,042 um2, 62.4%
   * - shift-mode hold
     - -0.7 ps
     - +4.0 ps (shift mode)
     - 92,044 um2
   * - global route, before repair
     - -132.2 ps (-70,656.6 ps)
     - -59.9 ps at FF
     - 92,044 um2
   * - global route, after repair
     - +2.8 ps (0)
     - -59.9 ps at FF
     - 92,055 um2, 62.4%

The recorded build's global route read -603.8 ps, and the trial with the
shift mode's D-pin paths false -246.0 ps, both unrepaired
(runs/2026-12-21-top-whole-signoff.rst).

Global route
------------

Overflow: 30 after the router's ten congestion iterations (M6 23, M3 4, M2 1,
M4 1, M7 1), against 410 in the recorded build (M6 276, M4 89, M2 23), with
M7 blocked along the tiles' short edges while the router runs and M4 and M6
holding back 15% instead of 30%.

Worst paths before the repair (SS, func):

- tile 7's ``msg_out_data[32]`` into the crossbar's ingress head of source 7
  (-132.2 ps): tile 7's clock pin came 70 ps after the other tiles' on the
  global route's parasitics (runs/2026-12-22-top-clock-trunks.rst), and the
  path from the pin through the ingress decode is about 540 ps;
- the crossbar's ingress head of source 0 into its own tail (-111.6 ps):
  ten gates, launched late and captured early by the 5% derates on a 600 ps
  insertion (77.4 ps of reconvergence credit given back);
- the query broadcast's ``qry_ready_q`` into the query link FIFO's 257 tail
  and head enables in the west-end controller port (-110.2 ps): 400 ps of
  wire and six load buffers.

The stage had gone to detailed routing unrepaired, since ``repair_design``
made no progress at the top in an earlier run. ``repair_timing`` is quick
here: with the router in incremental mode and 15 ps of margin it took the
route to +2.8 ps (2,106 endpoints repaired; 1,315 threshold swaps, 70 cells
sized up, 87 buffers, 7 clones), in about 5 minutes. A scratch session on the
unrepaired route had reached +9.5 ps; the difference is the incremental
route of the repair's changes. The incremental router needs
``-allow_congestion`` with the route's 30 of overflow: without it the repair
stopped with GRT-0232 at its first rerouting.

Hold at global route: the repair on the global route's parasitics had not
finished its first report row after 20 minutes (770 endpoints, worst -59.9 ps
at FF, on the tiles' scan inputs in func mode) and was stopped; the cause was
not read. Hold is repaired after detailed routing (``flow/route_hold.tcl``).

The target of +15 ps at global route is not met (+2.8 ps).

Detailed route
--------------

``make top-route`` (8 threads, the router capped at twelve passes) started
from this global route. It was stopped in its second pass, after about 80
minutes, to give the machine to the tile's sign-off runs: 50,058 violations
after the first pass, 26,328 at 80% and 23,439 at 90% of the second. No
database was saved, so the violations were not read by place or kind, and the
routed ECO, the routed hold stage, the GDS and the top's sign-off runs did not
run on this build. Where the violations fall against the tiles' abstracts
(264 of the recorded build's 321) is not known for this build.
