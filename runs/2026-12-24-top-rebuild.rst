Top rebuilt to its detailed route on a new machine
==================================================

The build folder was empty, so both levels were built again from synthesis with the flow of
commit 24a2de0: the tile (with its scan-enable session) to its GDS and views, and the top on the
tile's early views to its detailed route. The top's stages to the tree read as those of the
density build of 2026-12-23 did (tree stage: setup -12.4 ps, hold -46.8 ps at FF), since their
keys and inputs are the same.

Shift hold and scan enable
--------------------------

.. code-block:: text

   hold_shift: setup WNS 4.2 TNS 0.0 hold WNS 4.0 ps, area 92009 um2, utilisation 62.4%
   scan_enable_before: setup WNS -261.8 TNS -300.5 hold WNS -404.1 ps, area 92009 um2, utilisation 62.4%
   scan_enable: setup WNS 41.1 TNS 0.0 hold WNS 23.6 ps, area 92010 um2, utilisation 62.4%

Global route (6 threads)
------------------------

.. code-block:: text

   route_global_first: setup WNS -126.4 TNS -16284.8 hold WNS -46.6 ps, area 92010 um2, utilisation 62.4%
   route_global_full: setup WNS 4.0 TNS 0.0 hold WNS -45.1 ps, area 92015 um2, utilisation 62.4%
   route_global: setup WNS -35.0 TNS -3004.2 hold WNS -51.0 ps, area 92015 um2, utilisation 62.4%

No overflow in any route. The worst path after the second repair and full route runs from
``u_query_bcast/seed_ready_q`` west along the spine through five repeaters to
``u_ctl_port/u_seed.head_valid``, with a 108 ps hold cell (HB4xp67) before its D pin. The strip
build of 2026-12-23 read +15.1 ps on the same stage; this build differs from it by the
scan-enable session's cells, and the second full route came out 39 ps worse than the first. The
cause of that spread was not read.

A global route with M4 and M6 held back 15% everywhere (the density build's setting), run beside
it in a scratch folder, had 53 of overflow on its first route and was stopped. Its routing
resources show that the strip's setting changes only the strip: M4 is derated 15.36% in all
against 17.37%, M6 19.67% against 22.57%, about the strip's share of the die.

Detailed route (7 threads)
--------------------------

Violations after each pass: 48,830, 19,143, 19,114, 5,568, 3,072, 2,136, 1,777, 1,416, 1,237,
1,054, 869, 803, 679 and 515. The route was stopped in its fifteenth pass, after about 3 h 45 min,
so that the session could land; the strip build of 2026-12-23 had 610 after twelve passes. Where
the last violations lie was not read. The routed ECO, GDS and sign-off did not run.
