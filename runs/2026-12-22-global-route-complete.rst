Complete routes at global route, and the early views' clock estimate
=====================================================================

Both levels were rebuilt from an empty build folder on a new machine in the
second session of 2026-12-22 (commits e9af1bb to 7a1c369; the tile from
3dfa09f and 7a1c369, the top from 7a1c369), with 8 threads for the tile and 7
for the top, side by side. This record covers what that rebuild showed about
the global route stages' figures and the tile's early views. Figures are from
the stage logs and reports under ``build/gse_tile`` and
``build/lakeshore_gse`` (not committed) and from the scratch sessions named
below. Records and pending rows call this rebuild "the second 2026-12-22 build";
its tile is the last of the three tile builds of the session (below).

Pins without a route after the incremental global route
-------------------------------------------------------

Both global route stages repair timing with the router in incremental mode
and end it with ``global_route -end_incremental``. On the tile, the stage's
last report then read setup -6.4 ps and hold -38.8 ps at FF, where the repair
had left setup +14.9 ps and hold +4.0 ps by its own figures. The parasitic
estimate of that report printed ``EST-0026`` (missing route to a pin) over a
thousand times, first on the inputs of the new hold buffers. A scratch
session on the saved database (``estimate_parasitics -global_routing``) read
the same -38.8 ps with the same warnings; placement estimates read +4.2 ps;
a full ``global_route`` of the same database, then the estimate, read setup
-12.9 ps and hold -4.3 ps, with no warning.

The worst hold path of the incomplete routes was the input ``vec_last`` into
``u_distance_array/port_last``: the capture clock at 197.5 ps and the budget's
reference register at 162.6 ps on the incomplete routes, against 192.5 and
171.1 ps on placement estimates.

Fix: both stages (``flow/route_global.tcl``, ``flow/lakeshore_gse/route_global.tcl``)
route every net again after the incremental route ends, the top with its M7
blockages along the tiles' short edges put back while the router runs. The
stage's report and the detailed router's guides then rest on complete routes.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS at SS (TNS)
     - hold WNS at FF
   * - tile, first global route (before repair)
     - -44.1 ps (-130.3 ps)
     - -8.1 ps
   * - tile, repair's own last figure
     - +14.9 ps
     - +4.0 ps
   * - tile, after the incremental route (before the fix)
     - -6.4 ps (-15.9 ps)
     - -38.8 ps
   * - tile, after the full route (this build)
     - -12.9 ps (-12.9 ps)
     - -4.3 ps
   * - top, first global route (before repair)
     - -137.6 ps (-30,273.2 ps)
     - -47.5 ps
   * - top, repair's own last figure
     - +14.9 ps
     - (no hold repair at the top's global route)
   * - top, after the full route (this build)
     - -39.5 ps (-14,233.7 ps)
     - -44.9 ps

The top's figure of the earlier build, +2.8 ps after repair, was read the same
way after an incremental route; whether its routes were complete was not
checked then, and it is not comparable with -39.5 ps. The top's global-route
target (+15 ps) is not met on complete routes.

The top's worst paths after the full route run from the query broadcast's
``qry_ready_q`` to the controller port's query FIFO head registers
(``u_ctl_port/u_query/head_data[*]``, -39.5 ps and the next nine within
3.3 ps): 365 ps from the register's output to the FIFO's fan-out tree on a
chain of five repeaters, one of whose inputs sees 193.9 ps of slew, then three
levels of load buffers (31, 14 and 10 loads) into the head's enable logic.

Global route overflow on the top's first route: 14 (M6 7, M4 3, M7 3, M5 1),
against 30 in the earlier build; the full route after the repair left 11
congested places in its report.

Hold margins of 7 ps at the tile's global route
-----------------------------------------------

With the tile's hold margins at global route and in shift mode raised from 4
and 6 ps to 7 ps (commit 2ad6a26), the repair put 320 hold buffers into the
tile and legalising them moved cells by up to 21.5 um (HPWL +4%); the
incremental route then stopped with GRT-0232 (congestion). The margins went
back to 4 and 6 ps (commit 3dfa09f); the routed swaps' margin is 9 ps.

The early views' clock estimate
-------------------------------

The tile's early views (after its tree) estimated the clock wires with the
platform's clock resistance, while the tile's tree stage estimates them on
M5. ``flow/views.tcl`` now sets the same M5 estimate (commit e9af1bb). The
insertion that the top balances to, midway between the model's minimum and
maximum clock tree paths (``make tile-latency``, first half):

.. list-table::
   :header-rows: 1

   * - clock pin, corner
     - early views before (ps)
     - early views now (ps)
     - routed views of the earlier build (ps)
   * - core_clk, SS
     - 304.8
     - 280.5
     - 274.1
   * - core_clk, FF
     - 197.0
     - 169.0
     - 162.0
   * - core_clk, TT
     - 236.2
     - 208.0
     - 202.2
   * - ring_clk, SS
     - 91.5
     - 90.5
     - 90.2
   * - scan_clk, SS
     - 353.0
     - 313.1
     - 304.4

The top's tree on these views (``build/lakeshore_gse/cts.log``, section
"tree"): core_clk at the top's 9,681 registers 513.0 to 580.6 ps at SS (mean
544.6, spread 67.6 ps; the earlier build 532.4 to 624.1, mean 570.5, spread
91.6), at FF mean 330.0, spread 62.6 ps; the tiles' pins at 262 to 272 ps at SS
(pin plus model 542.2 to 552.3 ps, 3.8 ps over the top's mean); port
registers 0 of 3,957 over 41.7 ps from the mean at SS and FF (worst +29.8 ps
at SS, +41.1 ps at FF, ``g_bank[2].u_bank_port/link_open``); scan_clk0 in
shift mode 0 of 3,986 over. The tree stage read setup +0.1 ps at SS and hold
-33.2 ps at FF after its repair (the earlier build -21.7 and -36.3 ps).

Early views against the routed tile, this build
-----------------------------------------------

``make tile-latency`` on this build (early views rewritten from the tile's
final tree stage, commit a7b58b2; routed views from its final database): the
routed tile's insertion is 2.5 to 7.6 ps under the early views for core_clk,
0.5 to 1.1 ps for ring_clk and 6.3 to 12.7 ps for scan_clk, against 31 to 49
ps before the M5 estimate.

.. list-table::
   :header-rows: 1

   * - clock pin, corner
     - early views (min, max, mid), ps
     - routed views (min, max, mid), ps
     - routed less early, mid
   * - core_clk, SS
     - 234.5, 326.5, 280.5
     - 227.4, 318.5, 272.9
     - -7.6
   * - core_clk, FF
     - 139.1, 198.9, 169.0
     - 133.4, 199.6, 166.5
     - -2.5
   * - core_clk, TT
     - 173.6, 242.5, 208.0
     - 167.3, 241.9, 204.6
     - -3.5
   * - ring_clk, SS
     - 82.7, 98.4, 90.5
     - 80.3, 98.5, 89.4
     - -1.1
   * - scan_clk, SS
     - 194.0, 432.3, 313.1
     - 181.2, 419.7, 300.5
     - -12.7
   * - scan_clk, FF
     - 118.6, 260.2, 189.4
     - 108.5, 257.7, 183.1
     - -6.3

The top of this build was balanced to early views with the same core_clk
figures (280.5 ps at SS), written before the request register's late buffers.

The tile on this build
----------------------

Three tile builds ran in this session: the first to its routed ECO with one
repair at global route, the last two with the second repair (the last also
with the request register's late buffers, commit a7b58b2), each from an empty
or changed tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - first build: setup at SS, hold at FF
     - last build: setup at SS, hold at FF
   * - tree, after repair
     - 
     - +0.3 ps, -4.1 ps
   * - global route, after the first repair (complete routes)
     - -12.9 ps, -4.3 ps
     - +13.2 ps, -7.6 ps
   * - global route, after the second repair
     - (none)
     - -48.9 ps (TNS -939.0), -5.1 ps
   * - detailed route (flow's extraction)
     - -27.5 ps, -8.8 ps
     - -84.2 ps (TNS -1,595.3), -7.8 ps
   * - after the routed threshold swaps
     - -10.7 ps, -1.7 ps
     - -2.9 ps, -0.6 ps (1,508 cells swapped)

Detailed routing of the last build: 16,180 violations after the first pass,
then 3,617, 3,005, 167, 36 and 0, in 76 minutes on 8 threads beside the top's
route. Its worst setup paths after the swaps: ``u_distance_array/vec_ready``
to the output ``vec_ready`` (-2.9 ps) and ``adj_req_ready`` into the request
register (-2.4 ps; the request register's leaves were put 20 to 26 ps after
the mean, from within 7 ps of it). Its worst hold: -0.6 ps at FF.

The routed ECO's repair (pins within 5% of the slew limit at SS or FF): four
drivers on the first build, repaired in one round and routed; the detailed route
stopped with DRT-1231 in its third pass on
``u_neighbour_queue/g_entry[9].entry_data[53]``'s D pin, with the swaps not yet
applied, so the swaps were not its cause; its in-session retry read 866
violations after its first pass and was stopped. On the last build, with a
site of padding around the changed cells, the repair took 20 drivers, its four
rounds left one over and its detailed route stopped with DRT-1231 on
``u_visited_filter/bits[463]``'s SE pin; its retry was stopped, and the apply
session ran again without the repair (``ROUTE_ECO_REPAIR=0``), as the stage
now does on its own when the route stops or leaves a violation. The tile's
final database has the swaps alone.

The top's detailed route
------------------------

``make top-route`` on 7 threads from the top's global route on complete routes
(beside the tile's runs): 48,976 violations after the first pass, then 21,598,
22,438, 8,289, 5,325, 4,292, 3,334, 2,804, 2,397, 2,205 and 1,932 after the
eleventh, in 3 h 15 min. It was stopped in its twelfth pass to leave the
machine to the tile's sign-off runs before the session's end; no database or
final report was saved, and the router wrote no report after its passes at
this size (the tile's run wrote one after each pass from the second), so the
violations were not read by place. The top's routed ECO, GDS and sign-off did
not run on this build.
