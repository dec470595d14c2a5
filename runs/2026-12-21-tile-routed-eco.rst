Tile: a routed ECO with buffers, tried in a scratch session
==========================================================

The tile's sign-off runs leave setup at -3.0 ps, shift-mode hold at -1.0 ps
and 202 pins over the slew limit, which the threshold swaps of the routed ECO
stage cannot reach. This record tries the buffered ECO once more, on a copy of
the tile's ``route_eco`` database with that stage's extracted SPEF, by the
sequence that the sign-off command's notes give for a routed block: the edits
inside ``global_route -start_incremental`` and ``-end_incremental``, the wires
of every changed or moved cell's nets destroyed, then the detailed router.

Slew
----

The 202 pins sit on the nets of eight placement buffers with 27 to 55 loads
each (the routed wires at SS, the stage's SPEF):

.. list-table::
   :header-rows: 1

   * - net
     - pins over the limit
     - loads
     - driver
   * - ``u_neighbour_queue/net839``
     - 46
     - 54
     - BUFx5 (SL)
   * - ``u_neighbour_queue/net790``
     - 38
     - 55
     - BUFx10 (SL)
   * - ``net1061``
     - 28
     - 34
     - BUFx5 (SL)
   * - ``u_neighbour_queue/net774``
     - 24
     - 52
     - BUFx10 (SL)
   * - ``u_vector_fetch/net822``
     - 22
     - 42
     - BUFx3 (SL)
   * - ``u_neighbour_queue/net770``
     - 22
     - 37
     - BUFx6f (SL)
   * - ``u_neighbour_queue/net1336``
     - 13
     - 27
     - BUFx5 (SL)
   * - ``u_input_queue/net1371``
     - 9
     - 32
     - BUFx5 (SL)

The session
-----------

.. code-block:: text

   eco_before: setup WNS -7.1 TNS -17.4 hold WNS 0.4 ps, area 6264 um2, utilisation 64.1%
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO nets to reroute: 603

The design repair judged the nets without wires (EST-0027), but still found
the eight nets above and buffered each. The detailed router then assigned
tracks to every wire of the tile (187,770 vertical and 137,463 horizontal), not
only the 603 nets, and stopped 27 minutes into its first pass on 3 threads:

.. code-block:: text

   Completing 40% with 1108 violations.
   [ERROR DRT-1231] Pin u_input_queue/g_entry\[5\].entry_data\[70\]$_DFF_P_/SE does not have access point

The pin's net was not among those touched. A routed ECO of the tile is
therefore a new detailed route in all but name (the tile's took 1 h 56 min on
11 threads), with the pins that lose their access point rerouted too. It was
not tried further in this session, since any change of the tile's views
sends the top back to its floorplan.
