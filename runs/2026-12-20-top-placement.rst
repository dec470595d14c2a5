Top: placement with the controller port
=======================================

This run placed the top after the controller links were given their west-end
port (``u_ctl_port``), with the tile's views written after its clock tree (the
abstract written with ``-bloat_occupied_layers``), at SS with 5% derates, 25 ps
of setup uncertainty, ideal clocks and placement parasitics. The top places at
+4.1 ps of setup slack with no failing endpoint.

.. code-block:: text

   place_global: setup WNS -264.6 TNS -24567.9 hold WNS -7.2 ps
   place_detail: setup WNS 4.1 TNS 0.0 hold WNS 29.4 ps, area 90560 um2, utilisation 67.6%

Three flow changes got there, each from a path that the repair could not close:

- The controller's wires to the spine centre ran 300 um without a repeater, and
  one arrived with 1.2 ns of slew, because timing repair had removed the
  repeaters that design repair put in. Design repair now puts a repeater at
  least every 100 um, and timing repair keeps them (``-skip_buffer_removal``).
- A repeater on a wire that crosses a tile lands over the tile, up to 36 um from
  the nearest row, and the legaliser gave up on one (``DPL-0036``, ``wire23357``).
  Such cells are now legalised with a reach of half a tile.
- Moving those repeaters to the rows lengthened the ring reset to tile 7 past its
  bound (-16.6 ps after legalisation, met before it), so timing is repaired once
  more on the legal placement, with fresh parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - worst path
   * - controller ports in the sequencer and home queue, 10.8 um strip
     - -315.1
     - -7,797.2
     - ``ctl_seed_valid`` through the sequencer to the crossbar's seed FIFO
   * - west-end controller port, repeaters kept
     - +1.6 (before legalisation)
     - 0.0
     - one repeater over a tile not legalised
   * - legalised off the tiles
     - -16.6
     - -16.6
     - ``ring_rst_n`` to ``u_tile7``
   * - repaired again after legalisation
     - +4.1
     - 0.0
     - crossbar arbitration

The worst paths now, all met:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - note
   * - ``u_crossbar`` ingress head to a destination's output register
     - +4.1
     - request decode and the round-robin search take 450 ps, then one select
       drives 49 loads of the 80-bit multiplexer
   * - ``u_ctl_port`` seed FIFO head to the crossbar's seed ingress gate
     - +5.4
     - 300 um from the west end to the spine centre
   * - ``u_tile7/vec_ready`` to ``bank_vec_ready[7]``
     - +8.7
     - the upper row's ready crosses the lower tile and the spine to the strip
   * - ``ring_rst_n`` to ``u_tile7``
     - +11.7
     - 600 um against one core period, less the tile's own 217 ps

**Congestion.** A global route of the placed top (FastRoute, 10 congestion
iterations, 30% of every layer's tracks held back) leaves 219,339 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1383087        641467           46.38%             8 /  1 / 14224
   M3             1777970        801628           45.09%             1 /  8 / 163513
   M4             1309486        570017           43.53%             7 /  1 / 6515
   M5             1285451        377701           29.38%             1 /  4 / 32482
   M6              933770        279627           29.95%             5 /  0 / 1854
   M7              923707         75016            8.12%             0 /  6 / 751

The router's congestion report places the overflowed gcells (its 2D figures,
which do not add up to the per-layer total):

.. list-table::
   :header-rows: 1

   * - region
     - overflowed gcells
     - overflow
   * - spine (60.5 um)
     - 11
     - 19
   * - channels and ends
     - 181
     - 350
   * - south strip, horizontal
     - 3,461
     - 9,945
   * - over the lower row (layers the tile obstructs)
     - 16,341
     - 29,724

The spine carries its crossbar, candidate and controller wires with no
overflow worth the name, so its 60 um stands. The overflow lies over the lower
row, where the router put bank links on M3 and M5, which the tile obstructs,
instead of M7, which carries only 8% of the demand though the links need about
half of its tracks there. Some links went round through the west end instead::

   4560 2280 5130 79230 M7      (tile_vec_data[100], x = 4.6 um, beside tile 0)

With global-route parasitics the slack falls to -245 ps (at the vector slice
flops of tile 1's bank port, in the congested strip) and -157 ps (ring reset to
tile 7).
A floorplan that spread the upper tile's vector data across the rest of its
column and raised the strip to 13.5 um, with tracks for the query beat bus,
changed nothing that matters (overflow 230,056, M7 at 7.7%), so it was not kept.
Why the router does not use M7 over the tiles has to be found before detailed
routing; the floorplan gives it the tracks.

Not checked: hold with a clock tree, the shift and capture modes, the FF corner,
and detailed routing. The tile views are the current tile's, written after its
clock tree, with the abstract rewritten with ``-bloat_occupied_layers``.

Rebuilt from the repository
---------------------------

Once ``flow/views.tcl`` wrote the tile's abstract with ``-bloat_occupied_layers``
(commit 2a12630), ``make top-place NUM_THREADS=6`` rebuilt the tile's views and
the top from synthesis to detailed placement in 10 minutes and gave the same
figures, so the placement above rests on committed scripts alone:

.. code-block:: text

   place_detail: setup WNS 4.1 TNS 0.0 hold WNS 29.4 ps, area 90560 um2, utilisation 67.6%

The tile, rebuilt at the same time after the RTL loaded its ``msg_in`` and
adjacency port registers under their registered ready (commit b9eee41), placed
at -7.0 ps (TNS -16.5 ps), its worst path still ``adj_req_ready`` into the
adjacency request register.
