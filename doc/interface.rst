Interface
=========

lakeshore-gse is seen from outside through the ports of ``lakeshore_gse``, and each of its eight
tiles through the ports of ``gse_tile``. This note gives every port and ring register of both
levels, the handshake rules, and the outcome wherever two requests can meet on one address or
resource. Formats, clocks and sizes are in the specification, sections Formats and Clocks,
resets and modes.

Links
-----

Every data link is a valid/ready link on ``core_clk``. A transfer takes place at a rising edge
where valid and ready are both high. The sender holds valid and data stable while valid is high
and ready is low, and valid never depends on ready in the same cycle. Ready may be high without
valid. The top's request slices (``bank_adj_req``, ``bank_vec_req``) take at most one request
every two cycles.

Every tile port is registered inside the tile, with one exception. On the four links that the
tile drives (``vec_req``, ``adj_req``, ``msg_out``, ``cand``) the incoming ready goes without a
register to the enable of the tile's sending register, so a transfer is never lost or repeated.
These four ready inputs are budgeted as combinational paths at both levels (specification,
section Timing budgets). On the three links that the tile receives (``vec``, ``adj``,
``msg_in``) the tile's ready output comes from a register. It is computed one cycle ahead, so a
beat that arrives in any cycle where ready is high always has room.

While the core is in reset, every core port of either level holds ready and valid low and
accepts nothing.

A link's data carries a beat only in a cycle where its valid is high. In other cycles the data
is not defined and may change, the controller port's read-out data included: a link FIFO's
empty entry takes the incoming data whether or not a beat arrives, so that the sender's valid
reaches only the valid flags and not every data register's enable.

Top ports
---------

Per-tile buses are flattened by tile index: tile ``t`` owns bits ``[W*t +: W]``. All ports on
``core_clk`` unless noted.

Bank array
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``bank_adj_req_valid``, ``bank_adj_req_ready``
     - out, in
     - 8, 8
     - adjacency request handshake, one per tile
   * - ``bank_adj_req_vertex``
     - out
     - 256
     - vertex whose list is requested (32 bits per tile)
   * - ``bank_vec_req_valid``, ``bank_vec_req_ready``
     - out, in
     - 8, 8
     - vector request handshake
   * - ``bank_vec_req_vertex``
     - out
     - 256
     - vertex whose vector is requested
   * - ``bank_vec_valid``, ``bank_vec_ready``, ``bank_vec_last``
     - in, out, in
     - 8 each
     - vector response beat, ``last`` on beat 3
   * - ``bank_vec_data``
     - in
     - 2048
     - 32 signed INT8 elements per tile per beat
   * - ``bank_adj_valid``, ``bank_adj_ready``, ``bank_adj_last``
     - in, out, in
     - 8 each
     - adjacency response beat, ``last`` on the final beat of a list
   * - ``bank_adj_mask``
     - in
     - 16
     - 2 bits per tile, bit ``k`` set when neighbour id ``k`` of the beat is valid
   * - ``bank_adj_data``
     - in
     - 512
     - two 32-bit neighbour ids per tile per beat, id 0 in bits 31:0

Rules of the bank-array interface:

- A vector response is exactly four beats, in request order. Beat ``b`` carries dimensions
  ``32b`` to ``32b+31``, dimension ``32b+j`` in byte ``j``.
- An adjacency response is one or more beats, in request order. Any mask is legal on any beat,
  also ``00`` in the middle of a list, and a list with no neighbour is one beat with mask ``00``
  and ``last`` set. Ids of a list are taken as id 0 then id 1, beat by beat.
- The adjacency and vector links are independent. The bank array serves the two kinds of
  request separately, so a stalled adjacency response never holds a vector request or response,
  and the reverse.
- ``core_rst_n`` is shared with the bank array's link logic for this cluster. A request or
  response in flight when it asserts is discarded on both sides. After it ends, both sides start
  empty. The bank array's link logic must be in reset at least from the fifth ``core_clk`` edge
  after ``core_rst_n`` falls to the fourth edge after it rises (third and second in test mode),
  the cluster's own window. It may enter it earlier and leave it later.
- During a query load ``bank_vec_ready`` of every tile is held low.
- ``bank_vec_ready`` may fall after beat 0 of a vector while that beat waits in the south-edge
  slice for a result slot. At 32 lanes it then stays high to the vector's last beat.

Cluster controller
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ctl_qry_valid``, ``ctl_qry_ready``, ``ctl_qry_last``
     - in, out, in
     - 1 each
     - query beat handshake, ``last`` on beat 3
   * - ``ctl_qry_data``
     - in
     - 256
     - query beat, same layout as a vector beat
   * - ``ctl_seed_valid``, ``ctl_seed_ready``
     - in, out
     - 1 each
     - seed step handshake
   * - ``ctl_seed_data``
     - in
     - 80
     - seed walk step
   * - ``ctl_cand_valid``, ``ctl_cand_ready``
     - out, in
     - 1 each
     - read-out handshake
   * - ``ctl_cand_last``, ``ctl_cand_empty``
     - out
     - 1 each
     - final entry of the list, and empty list
   * - ``ctl_cand_data``
     - out
     - 56
     - result key, distance in bits 55:32
   * - ``ctl_idle``
     - out
     - 1
     - high only while the query sequencer is idle

One query is handled at a time, in this order:

1. Four query beats, accepted while ``ctl_qry_ready`` is high. ``ctl_qry_ready`` is high in the
   idle state and during the load, except while the port's two-entry FIFO is full, and falls on
   the beat with ``ctl_qry_last``.
2. The seed step, accepted once beat 3 has reached every tile (``ctl_seed_ready`` is low
   before).
3. The search, with ``ctl_qry_ready`` and ``ctl_seed_ready`` low.
4. The read-out of the result list in ascending key order, one transfer per entry,
   ``ctl_cand_last`` on the final one. An empty list is one transfer with ``ctl_cand_last`` and
   ``ctl_cand_empty`` set and data zero.
5. The home queue is cleared and the sequencer returns to idle. ``ctl_qry_ready`` rises in the
   cycle after the final read-out transfer, never before it.

``ctl_idle`` falls on the edge that accepts beat 0 and rises on the edge of the final read-out
transfer.
It is also low during a core reset.
A query beat presented during a search or a read-out waits, because ``ctl_qry_ready`` is low.

``core_rst_n`` also resets the controller's link logic, which must be in reset over the same
window as the bank array's (section Bank array). A query beat, seed or read-out in flight when it
asserts is discarded on both sides. The controller then restarts the query from beat 0, and the
sequencer comes out of reset idle.

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_clk``
     - in
     - 1
     - 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous, active low, low for at least two ``ring_clk`` periods with ``ring_clk``
       running
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words out, on ``ring_clk``

The ring has no back-pressure. Each node registers every word and passes it on one
``ring_clk`` cycle later, so words leave the cluster nine cycles after they enter. The nodes are
in this order: the top (hop 0), then tiles 0 to 7 (hops 1 to 8).

A command is a header word followed by one data word, which is the next valid word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15
     - write (1) or read (0)
   * - 14
     - taken, sent as 0
   * - 13:10
     - hop count of the target node
   * - 9:8
     - zero
   * - 7:0
     - register address

A node that sees a header with taken clear either is the target (hop count zero) or passes the
header on with the hop count decremented. The target passes the header on with taken set, then
writes the data word into the register (write), or replaces the data word with the register's
value (read). A header that leaves the cluster with taken clear named no node. Configuration
registers lie at addresses ``0x00`` and up, status registers at ``0x80`` and up. A write to a
status register or to an unused address is ignored, and a read of an unused address returns 0.
A node in ring reset passes nothing, and the ring master waits at least 8 ``ring_clk`` cycles
after ``ring_rst_n`` rises before its first command. Status values are refreshed from the core
domain every 3 ``ring_clk`` cycles, so a read returns a value at most 6 cycles old, except in the
first 11 cycles after a core reset or a ring reset (specification, section Crossings).

Test and clocks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 1.2 GHz core clock, the bank array's read clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low, low for at least two ``core_clk`` periods with ``core_clk``
       running
   * - ``scan_clk0`` .. ``scan_clk3``
     - in
     - 1 each
     - shift phases, rising at 0, 2.5, 5.0 and 7.5 ns of the 10 ns test period
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - selects test clocking and bypasses the reset synchronisers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - bits 7:0 the top's chains, bits ``8t+15:8t+8`` those of tile ``t``

Each scan data port is timed against its own partition's phase clock. The chip's test
controller must launch and sample each port on that same phase: the top's bits and those of
tiles 0 and 7 on ``scan_clk0``, tiles 1 and 6 on ``scan_clk1``, tiles 2 and 5 on ``scan_clk2``,
tiles 3 and 4 on ``scan_clk3``.

Tile ports
----------

All on ``core_clk`` unless noted. Column "reg" gives how the port meets the tile's registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - reg
     - meaning
   * - ``vec_valid``, ``vec_last``, ``vec_query``, ``vec_data``
     - in
     - 1, 1, 1, 256
     - port register
     - vector response beat or query beat (``vec_query`` set)
   * - ``vec_ready``
     - out
     - 1
     - register
     -
   * - ``vec_req_valid``, ``vec_req_vertex``
     - out
     - 1, 32
     - register
     - vector request
   * - ``vec_req_ready``
     - in
     - 1
     - direct
     - enables the request register
   * - ``adj_valid``, ``adj_last``, ``adj_mask``, ``adj_data``
     - in
     - 1, 1, 2, 64
     - port register
     - adjacency response beat
   * - ``adj_ready``
     - out
     - 1
     - register
     -
   * - ``adj_req_valid``, ``adj_req_vertex``
     - out
     - 1, 32
     - register
     - adjacency request
   * - ``adj_req_ready``
     - in
     - 1
     - direct
     - enables the request register
   * - ``msg_in_valid``, ``msg_in_data``
     - in
     - 1, 80
     - port register
     - walk step for a vertex this tile owns
   * - ``msg_in_ready``
     - out
     - 1
     - register
     -
   * - ``msg_out_valid``, ``msg_out_data``
     - out
     - 1, 80
     - register
     - new walk step, for any tile
   * - ``msg_out_ready``
     - in
     - 1
     - direct
     - enables the output register
   * - ``cand_valid``, ``cand_data``
     - out
     - 1, 56
     - register
     - candidate for the home queue
   * - ``cand_ready``
     - in
     - 1
     - direct
     - enables the candidate register
   * - ``home_bound``
     - in
     - 24
     - port register
     - distance of the home list's last entry, all ones while it is not full
   * - ``tile_idle``
     - out
     - 1
     - register
     - nothing is held anywhere in the tile
   * - ``core_rst_n``
     - in
     - 1
     - port register
     - synchronous core reset from the top's reset pipeline
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - synchroniser
     - ring clock and its asynchronous reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16, 1, 16
     - register
     - ring words on ``ring_clk``
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 1, 8, 8
     -
     - this tile's shift phase and chains

Ring registers
--------------

.. list-table:: Tile registers
   :header-rows: 1

   * - address
     - name
     - kind
     - reset
     - meaning
   * - ``0x00``
     - ``FILTER_THRESHOLD``
     - configuration, 16 bits read back as written, of which the filter uses bits 9:0
     - 256
     - visited filter clears when its count of set bits is at or above this value
   * - ``0x80``
     - ``DROPPED_STEPS``
     - status
     - 0
     - walk steps dropped because the output queue was full, saturating at 65,535
   * - ``0x81``
     - ``DISTANCES``
     - status
     - 0
     - distances computed, modulo 65,536
   * - ``0x82``
     - ``STATUS``
     - status
     - 1
     - bit 0 the tile is idle

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - kind
     - reset
     - meaning
   * - ``0x80``
     - ``QUERY_STATE``
     - status
     - 0
     - sequencer state in bits 2:0: 0 idle, 1 loading, 2 seeded, 3 running, 4 done, 5 read-out
   * - ``0x81``
     - ``HOME_COUNT``
     - status
     - 0
     - entries in the home list
   * - ``0x82``
     - ``HOME_DROPPED``
     - status
     - 0
     - inserts dropped because the list was full and the key above its last entry, since the
       core reset, saturating at 65,535
   * - ``0x83``
     - ``HOME_DUPLICATES``
     - status
     - 0
     - inserts dropped because the key was already in the list, since the core reset,
       saturating at 65,535
   * - ``0x84``
     - ``QUERIES_DONE``
     - status
     - 0
     - queries read out since the core reset, modulo 65,536
   * - ``0x85``
     - ``DROPPED_STEPS``
     - status
     - 0
     - walk steps dropped by the crossbar because their destination could not take them,
       saturating at 65,535

Status counters are core registers and clear with the core reset. Configuration registers are
ring registers: a core reset leaves them, and the ring node copies every one into the core
domain again after the core reset ends. A ring reset returns them to their reset values, which
are copied into the core domain once the ring leaves reset. The core keeps its current copy
meanwhile.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - case
     - outcome
   * - crossbar destination
     - several ingress FIFO heads want one destination in a cycle
     - one is granted by that destination's round-robin arbiter, whose pointer moves past the
       winner on every grant. Only heads compete, so steps of one source to one destination
       keep their order. The order between sources is free.
   * - crossbar destination, busy
     - the granted step's destination holds a step and its tile is not ready
     - the granted step is dropped and counted in the top's ``DROPPED_STEPS``, so no source
       waits behind a busy destination. The seed step is never dropped. It waits instead.
   * - home queue merge
     - several tiles offer a candidate in one cycle
     - one is taken a cycle, round robin. The final list does not depend on the order.
   * - home list, equal key
     - a key equal to an entry (same distance and vertex) arrives, also in back-to-back inserts
       and when it equals the last entry of a full list
     - it is not inserted again and is counted in ``HOME_DUPLICATES``
   * - home list, tie in distance
     - two keys with equal distance and different vertices
     - ordered by vertex, as one 56-bit key
   * - home list, full
     - a key not below the last entry
     - dropped and counted in ``HOME_DROPPED``. A smaller key is inserted and the last entry
       falls off.
   * - visited filter, one beat
     - both ids of a beat map to the same filter bit, which is clear (also two equal ids)
     - id 0 survives and sets the bit, id 1 is dropped as visited
   * - visited filter, clear
     - the count of set bits is at or above ``FILTER_THRESHOLD``
     - the filter clears. A revisit after the clear survives, and the home queue's duplicate
       check removes it from the result.
   * - tile output queue
     - a new walk step finds the queue full
     - the step is dropped and counted in ``DROPPED_STEPS``. Its candidate still goes home.
   * - query load
     - a query beat presented during a search or read-out
     - not accepted until the read-out has ended (``ctl_qry_ready`` low)
   * - seed
     - a seed presented before query beat 3 is accepted
     - not accepted (``ctl_seed_ready`` low)
   * - core reset
     - asserted mid-transfer on any link
     - the transfer is discarded on both sides. Every queue, pipeline, the visited filter, the
       query state and the home list clear. Ring configuration is kept and copied again.
   * - ring reset
     - asserted mid-command
     - the command is lost. Ring registers return to reset values and are copied to the core
       once the ring leaves reset.
