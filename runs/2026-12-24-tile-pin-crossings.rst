Tile pin crossings by functional clock
======================================

The top's configuration closed its crossings with two entries of scheme
``other`` in func and capture: every path into a tile pin (``from = ["*"]``,
``to = ["u_tile*.*"]``) and every path out of one (the reverse). Sign-off takes
such an entry on its reason alone and prints it as not verified. The reason
holds only for a top register and a tile pin of the same functional clock,
which the tile's timing model also times against its scan phase. The entries
matched by name, so a ring_clk register of the top wired to a tile's core pin,
or a core register wired to a ring pin, would have passed through them too.

The crossing table of a clean run shows what the two entries took. They are
replaced by entries that each name the registers and pins of one functional
clock. Any other pairing at a tile pin is now judged. A release
fault plants a ring_clk path into a core pin and must fail the check.

What the old entries took
-------------------------

Clean run with the old entries, per mode (func and capture alike):

.. list-table::
   :header-rows: 1

   * - entry
     - source
     - tile pins
     - paths
   * - ``*`` to ``u_tile*.*``
     - bank slices, crossbar outputs, home queue, tile reset pipeline (core_clk)
     - ``vec_*``, ``adj_*``, ``msg_in_*``, ``msg_out_ready``, ``cand_ready``,
       ``home_bound``, ``core_rst_n``
     - 3,512
   * -
     - ring node's ``ring_out_*`` registers, the previous tile's ``ring_out_*``
       pins (ring_clk)
     - ``ring_in_*``
     - 119
   * -
     - ``scan_in`` ports (asynchronous, by the bound between the functional
       clocks and the shift phases)
     - ``scan_in``
     - 64
   * - ``u_tile*.*`` to ``*``
     - ``vec_*``, ``adj_*``, ``msg_*``, ``cand_*``, ``tile_idle`` (core_clk)
     - bank slices, crossbar ingress, home queue merge, the sequencer's
       ``quiet_q`` (core_clk)
     - 2,832

That is 6,527 paths a mode, against the 7,295 that the recorded build's run drew
(runs/2026-12-21-rebuild-early-views.rst, older tile views and the routed top).
The difference was not read. The ring links number six, not seven, because
tiles 3 and 4 share a scan phase. No tile pin reaches an output port through a
crossing in the table, and the ring pins leave a tile only to the next tile.

The new entries
---------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - paths a mode
   * - ``g_bank[*].u_bank_port.*``, ``u_crossbar.*``, ``u_home_queue.*``,
       ``u_reset_ctrl.tile_rst_n_q``
     - ``u_tile*.vec_*``, ``adj_*``, ``msg_*``, ``cand_*``, ``home_bound``,
       ``core_rst_n``
     - 3,512
   * - ``u_ring_node.ring_out_valid``, ``u_ring_node.ring_out_data``,
       ``u_tile*.ring_out_*``
     - ``u_tile*.ring_in_*``
     - 119
   * - ``u_tile*.vec_*``, ``adj_*``, ``msg_*``, ``cand_*``, ``tile_idle``
     - ``g_bank[*].u_bank_port.*``, ``u_crossbar.*``, ``u_home_queue.*``,
       ``u_query_bcast.*``
     - 2,832
   * - ``scan_in``
     - ``u_tile*.scan_in``
     - 64

Every register of the bank slices, the crossbar and the home queue is on
core_clk. The top's ring_clk registers are the ring node's ring side and the
ring reset synchroniser, and none of them is named in a core entry. The ring
reset into ``u_tile*.ring_rst_n`` keeps its own entries (func, and the test
mode one in capture).

The fault
---------

``tests/faults/ring_valid_into_core_pin.patch`` gates tile 3's
``msg_in_valid`` with ``ring_valid[0]``, the top ring node's
``ring_out_valid`` register. Its build, ``sh tests/faults/top_linked.sh``, runs
``make top-synth`` and then ``tests/faults/top_linked.tcl``, which links the
netlist with the tile's abstract and timing models and writes
``build/lakeshore_gse/final.odb`` (relative paths, no floorplan). The entry
names ``fails = "crossings:unlisted/func"`` and ``release = true``. A netlist
without the top's own chains fails two other crossings items with or without
the fault (see below), so the fault names the item that only it can fail.

Databases and commands
----------------------

Commit e9e5013, in a checkout with a build folder of its own. The tile's early
views (``gse_tile.lef``, ``gse_tile_{SS,FF,TT}.lib``) came from the main
build's tile tree stage of the same commit and were copied to
``build/gse_tile/early``. The synthesised top equals the main build's
``synth.v`` byte for byte, and the linked database written twice is the same
to the byte.

.. code-block:: text

   BLOCK_VIEWS=early sh tests/faults/top_linked.sh
   signoff run signoff/lakeshore_gse.toml --only crossings -D tile_views=build/gse_tile/early -j 4 --out build/signoff/clean

   # the main build's placed top (chains stitched, same early views) as final.odb
   signoff run signoff/lakeshore_gse.toml --only crossings -D tile_views=build/gse_tile/early -j 4 --out build/signoff/placed

   patch -p1 < tests/faults/ring_valid_into_core_pin.patch
   BLOCK_VIEWS=early sh tests/faults/top_linked.sh
   signoff run signoff/lakeshore_gse.toml --only crossings -D tile_views=build/gse_tile/early -j 4 --out build/signoff/planted

The same three runs were made with the old entries. The synthesis takes about
50 s and the link 10 s, and each crossings run 52 to 73 s.

Results
-------

Synthesised top, new entries, without the fault:

.. code-block:: text

   FAIL  crossings    14 of 16 items passed, 52 s
     fail unlisted/shift: 6475 crossings with no [[crossing]] entry: g_bank[4].u_bank_port.adj_data_q[63]
       (scan_clk0) to u_tile4.adj_data[63] (core_clk+scan_clk3), ...
     fail other/*: *, scan_out*: matches no crossing that an earlier entry has not taken

``unlisted/func`` and ``unlisted/capture`` pass (0 crossings with no entry), and
the four tile pin entries read 3512, 119, 2832 and 64 crossings. The two
failures are the same with the old entries and come from the netlist. It has
no scan flops, so shift mode is searched, and no top chains, so the
``scan_out`` entry matches nothing.

Placed top, new entries, without the fault:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 73 s
     note: mode shift only shifts scan chains, and was not searched

The same four counts, and the ``scan_out`` entry takes 8.

Synthesised top, new entries, with the fault:

.. code-block:: text

   FAIL  crossings    12 of 16 items passed, 65 s
     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out_valid (ring_clk)
       to u_tile3.msg_in_valid (core_clk+scan_clk3).
     fail unlisted/capture: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out_valid (ring_clk)
       to u_tile3.msg_in_valid (core_clk+scan_clk3).

With the old entries the planted path was taken by the first tile pin entry
(``func  u_ring_node.ring_out_valid  ring_clk  u_tile3.msg_in_valid
core_clk+scan_clk3  other/*#2`` in the table), and ``unlisted/func`` passed.

.. list-table::
   :header-rows: 1

   * - entries
     - database
     - unlisted/func
     - unlisted/capture
     - tile pin entries (paths a mode)
   * - old
     - synthesised
     - pass
     - pass
     - 3,695 and 2,832
   * - old
     - synthesised, fault
     - pass
     - pass
     - 3,696 and 2,832
   * - new
     - synthesised
     - pass
     - pass
     - 3,512, 119, 2,832 and 64
   * - new
     - placed
     - pass
     - pass
     - 3,512, 119, 2,832 and 64
   * - new
     - synthesised, fault
     - fail (1)
     - fail (1)
     - 3,512, 119, 2,832 and 64

Sign-off's faults check refuses ``--only`` with ``--release`` ("a release runs
every check: drop --only"). With ``release = false`` in a scratch copy of the
configuration, ``BLOCK_VIEWS=early signoff run signoff/lakeshore_gse.toml
--only faults -D tile_views=build/gse_tile/early -j 4`` planted the fault in a
copy of the project and its build and passed:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 196 s
     caught by crossings:unlisted/func: 1 crossings with no [[crossing]] entry:
       u_ring_node.ring_out_valid (ring_clk) to u_tile3.msg_in_valid (core_clk+scan_clk3).

Not run
-------

- The release run, which plants the fault with the tile's views in
  ``build/gse_tile`` and judges the clean item on the routed top. Neither the
  routed top nor the routed tile's views were used here.
- The whole sign-off of either load. Only the crossings check and the faults
  check ran.
- Shift mode on a top with its chains is not searched by the check, so the
  6,475 shift-mode crossings of the synthesised netlist were not listed.
