Specification
=============

lakeshore-gse is the graph search engine of one search cluster in a vector search
accelerator. Walk-step messages move between eight identical tiles through a crossbar in the top
level. Each tile expands the vertex of a step, reads the neighbours' vectors from the bank array,
computes squared L2 distances against the query it holds, and sends the neighbours that beat the
step's bound home as candidates and on to their owners as new steps. The home queue keeps the 32
best candidates, which the cluster controller reads out when the search has ended.

The block is built in ASAP7 at 1.2 GHz as two levels: the hardened tile ``gse_tile``, placed
eight times, and the top ``lakeshore_gse``. It has no memory macros. Every store is in flops.
Ports, ring registers and the rules at each port are given in the interface note.

Formats
-------

.. list-table::
   :header-rows: 1

   * - item
     - bits
     - fields
   * - walk step
     - 80
     - ``[79:64]`` query id, ``[63:32]`` vertex, ``[31:24]`` hops left, ``[23:0]`` distance bound
   * - candidate
     - 56
     - ``[55:32]`` distance, ``[31:0]`` vertex, compared as one unsigned key
   * - vector element
     - 8
     - signed INT8, two's complement
   * - distance
     - 24
     - sum over 128 dimensions of the squared difference, at most 128 x 255\ :sup:`2` =
       8,323,200, so bit 23 is always zero

The owner of a vertex is tile ``vertex[2:0]``. A neighbour is a candidate when its distance is
strictly below the bound of the step that found it. A candidate becomes a new walk step, with
hops left decremented and the same bound and query id, only when the expanded step had hops left
above zero.

A vector or a query is four 256-bit beats. Beat ``b`` carries dimensions ``32b`` to ``32b+31``,
dimension ``32b+j`` in byte ``j``.

Tile
----

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - input queue (``gse_msg_queue``)
     - walk steps behind the ``msg_in`` port register
     - 8 x 80 flops
   * - ``gse_expander``
     - holds two steps, so the next step's adjacency request goes out while the current list is
       read. Splits each beat into two ids, looks both up in the visited filter in the same
       cycle, pushes survivors into the neighbour queue
     - two steps
   * - ``gse_visited_filter``
     - 512-bit hashed filter, two lookups and sets a cycle
     - 512 flops, 10-bit count
   * - ``gse_neighbour_queue``
     - survivors with their parent's query id, hops and bound
     - 16 x 80 flops
   * - ``gse_vector_fetch``
     - one vector request per neighbour, with the neighbour's step kept in order
     - 8-entry tag FIFO
   * - ``gse_distance_array``
     - ``LANES`` INT8 lanes (difference, square), adder tree, accumulation over the beats of a
       vector
     - 1,024-bit query, 4 bytes beside each lane
   * - ``gse_candidate_filter``
     - compares each distance with the bound and ``home_bound``, sends the candidate home and
       writes the new step into the output queue
     -
   * - output queue (``gse_msg_queue``)
     - new steps ahead of the ``msg_out`` port register
     - 8 x 80 flops
   * - ``gse_ring_node``
     - register ring node, configuration and status, ring-to-core crossing
     -

The expander reads the adjacency list of the step at the head of the input queue. Each id is
hashed into the visited filter (``index = v[8:0] ^ v[17:9] ^ v[26:18] ^ v[31:27]``). An id whose
bit is clear survives and sets the bit. Id 0 of a beat is looked up before id 1, so when both map
to one clear bit only id 0 survives. The filter clears on the first beat of a query load and
whenever its count of set bits reaches ``FILTER_THRESHOLD`` (256 after reset), so that a long walk
keeps finding new ids. A revisit after a clear is removed by the home queue's duplicate check.

The vector fetch sends one request per neighbour and keeps the neighbour's step in an 8-entry tag
FIFO, so at most eight vectors are outstanding. Each response is four beats. The distance array
subtracts the query, squares, adds the lanes in a tree and accumulates the beats of one vector.
The candidate filter pairs each distance with the oldest tag. It sends the candidate home when
the distance is below the step's bound and not above ``home_bound``, and writes a new step into
the output queue when the distance is below the bound and hops are left.

``home_bound`` is the distance of the home list's 32nd entry, or all ones while the list is not
full. A candidate above it could never enter the list, so dropping it in the tile leaves the
result unchanged, and the home queue's one insert a cycle is no longer the limit once the list is
full. Walk steps follow the step's own bound only.

Pipeline and port rules
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Distance array stages (32 lanes)
   :header-rows: 1

   * - stage
     - registers
     - logic ahead of the register
   * - S0
     - vector port register, beat index, each lane's query byte
     - 4:1 slice select by the beat counter
   * - S1
     - absolute difference, 8 bits a lane
     - two subtractors and a sign select
   * - S2
     - square, 16 bits a lane
     - 8 partial-product rows, 4 carry-save levels, 16-bit adder
   * - S3 to S5
     - adder tree 32 to 8 to 2 to 1 (18, 20, 21 bits)
     - two carry-save levels and an adder per group of four
   * - S6
     - accumulator and result buffer entry
     - 23-bit add

The lane pipeline never stalls. The first beat of a vector reserves one of four result slots,
and the slot is freed when the candidate filter takes the distance. ``vec_ready`` is a register
whose next value is high when the next beat continues a vector or query already begun, or when
fewer than four slots will be reserved after this cycle. At 16 lanes it is also low in the cycle
after every accepted beat, because each beat takes two cycles. The distance of a vector whose
last beat is accepted in cycle t is valid from t+7, and its candidate leaves the tile about three
cycles later. Distances, candidates and steps keep vector order.

A query beat is written into the slices in the cycle after it is accepted, and the filter clear
follows the first beat by one cycle. A vector beat may follow the last query beat at once.

The visited filter takes the ids of a beat from the adjacency port register and decides them two
cycles later. Decided ids set their bits one cycle after the decision, and the two most recent
cycles of decisions are forwarded to new ones, so the result is exactly the beat-by-beat rule.
A clear acts in the cycle after the count is at or above the threshold, also after a lower
threshold is written, or after a query's first beat.
Ids decided in that cycle see an empty filter and are the first bits set after it. The count may
end one above the threshold when the beat that reaches it has two survivors. A threshold of 0
clears every cycle, and one above 512 never clears by count. The 512 filter bits have no reset
of their own. A core reset leaves a clear request behind, which empties the filter.

The ready outputs of the receiving links are computed one cycle ahead, ignoring pops:

- ``msg_in_ready`` is high when the input queue's count, the port register and the current ready
  add up to less than 8.
- ``adj_ready`` is high when the neighbour queue's count, the ids in flight between the port and
  the queue, two for the current ready and two more add up to at most 16. The adjacency
  pipeline never stalls, and a full neighbour queue holds back only the adjacency link.

The top's request slices take at most one request every two cycles, and the tile's request
ready comes from the slice's own register, so the bank array's ready reaches only the slice at
the south edge. The response slices pass the tile's registered ready through one gate. The
request and candidate registers accept at most one transfer every two cycles, which keeps
the incoming ready off internal logic and is still twice the rate that one distance every four
cycles needs. The ``msg_out`` register takes a step whenever it is empty or ``msg_out_ready`` is
high. A new step is pushed into the output queue unless the queue holds 8, in which case it is
dropped and counted. The tile's ready and valid outputs fall two edges after ``core_rst_n`` falls
at the tile's port and rise two edges after it is released. ``tile_idle`` shows the tile as it
was one cycle earlier and is 1 after reset.

Lanes
~~~~~

``LANES`` is the package constant ``gse_pkg::LANES``, never overridden from the top. It takes 32
or 16, the two values that divide the 32-byte beat, and the RTL is correct at both. At 32 a
distance takes four beats, one a cycle, which is the port's limit and the throughput target of
one distance per tile every 4 cycles. At 16 each beat feeds the lanes over two cycles, so a
distance takes 8 cycles and the cluster reaches only 1.2 G distances/s. ``LANES`` therefore stays
at 32, the only supported value that meets the throughput target, and the tile's outline is
sized from the first synthesis (see Size and Floorplan). A cell count above the planned
estimate corrects the estimate, never the lane count.

Forward progress
~~~~~~~~~~~~~~~~

Walk steps can multiply without limit, so a tile never lets a full output queue stall its input
queue. A step that finds the output queue full is dropped and counted in ``DROPPED_STEPS``, and
its candidate still goes home. The candidate path may stall the distance array, through the
vector link's ready, and the home queue never waits on a tile. With this rule the message
network has no cycle of waits. Inside the tile a full neighbour queue holds only the adjacency
link, and the vector link drains that queue on its own. Both rules are checked by the message
network model (section Models).

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``gse_tile`` x 8
     - ``u_tile0`` to ``u_tile7``
   * - ``gse_crossbar``
     - 9 sources (8 tiles and the seed step) x 8 destinations. A 2-entry ingress FIFO per source
       at the spine centre, one round-robin arbiter per destination that grants in the cycle the
       request is seen and moves its pointer past the winner on every grant, and a registered
       output per destination. Only FIFO heads compete, so each source-destination pair stays in
       order. A step granted to a destination that cannot take it is dropped and counted
   * - ``gse_home_queue``
     - round-robin merge of the 8 candidate links into one insert a cycle, then the list of the
       32 smallest distinct keys. Drives ``home_bound`` to every tile
   * - ``gse_bank_port`` x 8
     - one-entry register slice on each of a tile's four bank links, at the south edge
   * - ``gse_query_bcast``
     - the query sequencer and the query broadcast register at the centre of the south strip
   * - ``gse_ring_node``
     - the ring node with the top's status registers
   * - ``gse_reset_ctrl``
     - reset synchronisers, the reset pipeline to the tiles, clock multiplexers
   * - ``gse_ctl_port``
     - the controller's ports at the west end: a two-entry FIFO on the query and seed links and
       on the read-out, and every controller output from a register

Query sequencer
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - ``ctl_qry_ready``
     - ``ctl_seed_ready``
   * - idle
     - after reset, or the final read-out transfer
     - 1
     - 0
   * - loading
     - query beat 0 accepted
     - 1 until beat 3 is accepted, low while a vector slice is busy (the sequencer's grant)
     - 1 once beat 3 is accepted
   * - seeded
     - seed step accepted from the controller port
     - 0
     - 0
   * - running
     - the seed has left the crossbar
     - 0
     - 0
   * - done
     - quiescence seen
     - 0
     - 0
   * - read-out
     - the next cycle
     - 0
     - 0

Every controller input is registered on arrival in ``gse_ctl_port`` at the west end, and every
controller output leaves from a register there, because the sequencer sits about 300 um away at
the centre of the south strip. The port follows the query from its own handshakes. It is busy
from beat 0 until the final read-out transfer, and its query link is shut from beat 3 until then,
so ``ctl_qry_ready`` is low from the beat with ``ctl_qry_last`` until the read-out has ended, and
otherwise only while its FIFO holds two beats. ``ctl_idle`` is derived at the port. It falls on
the edge that accepts beat 0 and rises on the edge of the final read-out transfer, and the
sequencer itself returns to idle one edge later. A beat 0 taken in that cycle waits in the port's
FIFO. The port's FIFO sends a beat to the sequencer only on a grant, one beat a grant: the
sequencer grants a beat from a register, in idle and in loading until beat 3 is accepted while its
beat register is free and no grant is unanswered, and the port holds the grant in a credit
register until a beat leaves. So no ready crosses the spine into the FIFO's read side, and a beat
that reaches the sequencer is always taken. Beat 0, whose grant is held from idle, reaches the
vector slices two edges after it is accepted at the port; each later beat reaches the sequencer at
the earliest three cycles after the one before it.

Each query beat is registered at the centre of the south strip and written into every tile's
vector slice through a 2:1 multiplexer ahead of the slice, in one cycle for all eight tiles, while
the bank side is held off with ready low. The slice's link enable, which drives ``bank_vec_ready``
and also selects that multiplexer, is kept in one copy for the ready and the slice's load and one
copy for each 32 bits of the multiplexer. The search has ended when every tile is idle, the
crossbar, the merge and the insert pipeline are empty and no link register holds a valid, for 16
consecutive cycles. That is longer than the longest message path, so a step on a wire stage is
never missed. ``ctl_seed_ready`` rises once beat 3 has been written into all eight slices and
every tile has taken it, so every tile is idle through its query load. It rises four edges after
the last beat is in the slices and falls on the edge that accepts the seed. ``bank_vec_ready`` of
every tile is low during the load and in idle after its first cycle, and the vector links open
with the seed and shut on the second edge after the final read-out transfer. The sequencer
registers the accepted seed and holds it until the crossbar's ingress FIFO takes it, because the
accept comes from the west end and that FIFO loads at the spine centre. A seed reaches its tile's
input queue five edges after it is accepted. In read-out the list is sent in ascending key order. An
empty list is one transfer with ``ctl_cand_last`` and ``ctl_cand_empty`` set. The home list clears
when the read-out has ended, and only then does ``ctl_qry_ready`` rise. ``ctl_idle`` is high only in
idle.

Crossbar
~~~~~~~~

A source requests the destination ``vertex[2:0]`` of its FIFO head. Each destination's arbiter
grants the lowest-numbered requester after its last winner (source 0 first after reset, the seed
is source 8) in the cycle the request is seen, and its pointer moves past the winner on every
grant. The ingress FIFO decodes the destination into a one-hot word as the step enters and keeps
it beside the step, so the requests come straight from the head registers. The arbiter decodes
the order of the sources from its pointer before the requests arrive, so a grant is one request
ANDed with the absence of every request ahead of it. The granted step loads the destination's output register when that register is empty or
the tile's registered ``msg_in_ready`` is high. Otherwise the granted step is dropped, popped
from its FIFO and counted in the top's ``DROPPED_STEPS``. The seed step is never dropped. It
requests only while its destination's output register is empty, which keeps the tile's late
``msg_in_ready`` out of arbitration. The seed enters an empty crossbar, so it is granted in its
first cycle.

The drop at the crossbar follows from the forward-progress rule. Under the sustained workload
every tile receives far more walk steps than it can expand, so its input queue is full and
``msg_in_ready`` low most of the time. If the arbiter waited for the destination, each ingress
FIFO head would hold back the steps behind it that are meant for other, idle tiles. A bench run showed every
FIFO full for 97% of a 2,000-cycle window, one tile starved of steps, and the cluster at 1,778
distances per 1,000 cycles. Dropping the granted step keeps every source moving, costs nothing
that a full destination could have used, and keeps each pair in order.

Home queue
~~~~~~~~~~

The list holds the 32 smallest distinct 56-bit keys offered during the query, in ascending order,
so the final list does not depend on arrival order (ties in distance are ordered by vertex). A
key equal to an entry is not inserted again. When the list is full, a key not below the last
entry is dropped, and any smaller key is inserted while the last entry falls off. One key is
inserted a cycle, and back-to-back inserts of equal keys see each other's result.

Each tile's candidate link ends in a one-entry spine register, whose ready is computed one cycle
ahead from its own state, and the merge takes one candidate a cycle in round-robin order. A key
then passes an insert register, a compare stage, which compares it with every entry and with the
key being applied, and an apply stage, which corrects that result for the insert applied in
between. A key equal to an entry is counted as a duplicate, also when it equals the last entry of
a full list. ``home_bound`` is registered one cycle after the list. The read-out is fed by a
pointer and a 32:1 multiplexer into a register at the list and a two-entry FIFO in the
controller port block at the west end, which the pointer refills from registered state only,
so ``ctl_cand_ready`` never reaches the list. The pointer is kept in nine copies, one for the
read-out sequence and one for each 7-bit group of the key, so that no copy drives the whole
multiplexer. The list clears one edge after the final read-out
transfer, the edge on which the sequencer returns to idle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - top port
     - tile port
     - period
     - notes
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 0.8333 ns
     - the bank array's read clock
   * - ``ring_clk``
     - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - asynchronous to ``core_clk``
   * - shift phases
     - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk``
     - 10 ns
     - rising edges at 0, 2.5, 5.0 and 7.5 ns

Every clock carries 25 ps of setup and 8 ps of hold uncertainty.

.. list-table:: Shift phases
   :header-rows: 1

   * - phase
     - clock
     - partitions
   * - 0
     - ``scan_clk0``
     - top, tile 0, tile 7
   * - 1
     - ``scan_clk1``
     - tile 1, tile 6
   * - 2
     - ``scan_clk2``
     - tile 2, tile 5
   * - 3
     - ``scan_clk3``
     - tile 3, tile 4

The two tiles of a phase never share a column, so shift current is spread over the array. The
phases come from the chip's test clock controller as four ports, so the cluster needs no delay
line. Each scan data port is timed against its own partition's phase, and the chip must launch
and sample it on that phase.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - registers clocked by
   * - ``func``
     - 0
     - 0
     - core domain ``core_clk``, ring domain ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - every register of a partition by its phase clock
   * - ``capture``
     - 1
     - 0
     - core domain ``core_clk`` at speed, ring domain ``ring_clk``

Each partition has a clock multiplexer (``gse_clock_mux``) per domain, selected by ``test_mode``
and ``scan_en`` together. It is switched only while both its clocks are stopped, which the test
procedure guarantees. Clock gates (``gse_clock_gate`` on ``ICGx1_ASAP7_75t_R``) sit on every
register group with a common enable (query slices, lane pipelines, queue storage, the visited
filter, the home list). Their test enable is ``scan_en``. The top's link FIFOs (the crossbar's
ingress and the controller port) load by enable instead. Their enables come late in the cycle,
from the crossbar's arbitration and from the controller's ports, and a gate's clock pin sits far
up the tree from the registers that launch them.

Resets
~~~~~~

Resets are active low. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top ports and
pass a two-stage synchroniser (``gse_reset_sync``) in their own domain. Inside, every control
register has a synchronous reset, because ASAP7's scan flops have no reset pin. Only valid bits,
pointers, counters and control registers are reset, never stored data. The core reset reaches
the top's own registers and every tile through register pipelines of equal depth, so the whole
cluster enters and leaves reset in the same cycle. The tile's ``core_rst_n`` is therefore a
synchronous input, registered once inside the tile. From the port, the core reset takes four
register stages to the top's registers and to each tile's logic: two synchroniser stages, one
stage per branch, and the branch register in the top or the tile's own port register. Each tile re-times ``ring_rst_n`` in its own
synchroniser. In test mode the synchronisers are bypassed, so reset is controlled from the port.

A reset of one domain alone does the following.

- Core reset: every queue and pipeline, the visited filter, the query state, the home list and
  the status counters clear. Ring registers keep their values, and each ring node copies every
  configuration register into the core domain again after the reset ends. While the core is in
  reset every core port holds ready and valid low. The core reset is shared with the bank
  array's link logic and with the cluster controller's link logic, so a request, response, query
  beat, seed or read-out in flight is discarded on both sides, and the controller restarts the
  query from beat 0.
- Ring reset: ring registers return to their reset values and are copied into the core domain
  once the ring leaves reset. The core keeps running on its current copy meanwhile. A node in
  ring reset passes nothing.

Crossings
~~~~~~~~~

Configuration words cross from ``ring_clk`` to ``core_clk``, and status words the other way, by a
toggle request and acknowledge with a two-stage synchroniser on each toggle and data held stable
while the toggle is in flight. On leaving reset each side takes the other's synchronised toggle
as its start state, so a reset never looks like a transfer.

A core reset is reported to the ring node as a level of its own, held by the core domain until
the ring side acknowledges it. During that exchange both toggles restart from zero, before any
status or configuration transfer, and the ring node then sends every configuration word again.
A report is therefore never lost in a status transfer that was in flight when the core reset
began. A ring reset uses the same exchange: the ring side demands a report while it is in reset,
and the core answers once the ring has left it. This was chosen over letting the ring side take the
core's synchronised acknowledge as its start state, because that start state can be stale when a
short ring reset follows a transfer closely, and the defaults are then never copied.

.. list-table:: Crossing figures (ring 10 ns, core 0.8333 ns)
   :header-rows: 1

   * - item
     - figure
   * - ring write to the core copy, no transfer outstanding
     - at most 1 ring and 3 core cycles
   * - ring write to the core copy, a transfer outstanding
     - at most 3 ring and 3 core cycles
   * - status snapshot
     - one every 3 ring cycles, at most 6 ring cycles old when read
   * - configuration restored after a core reset
     - within 8 ring cycles of the release
   * - configuration restored after a ring reset
     - within 10 ring cycles of the release
   * - first status snapshot after a core reset or a ring reset
     - within 11 ring cycles of the release

Until the first snapshot a ring reset leaves the status reads at their reset values, and a core
reset leaves the ring side's last status snapshot in place. Only the latest value is sure to reach
the core copy: a value written again before its transfer starts, or in a transfer that a ring reset
cuts off, may never arrive.

During a core reset the core copy of each configuration register takes its reset value, so the
tile never runs on an undefined threshold. A query started within 8 ring cycles of a core reset
may therefore still run with the default threshold. The ring nodes may leave a ring reset up to
three ``ring_clk`` edges apart, so the ring master waits at least 8 ``ring_clk`` cycles after
``ring_rst_n`` rises before its first command.

Latency
-------

Tile to tile, without contention, counted as clock edges from the write into the source output
queue to the write into the destination input queue:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - source output queue
   * - 1
     - source ``msg_out`` port register
   * - 2
     - crossbar ingress FIFO at the spine centre
   * - 3
     - crossbar output register (arbitration and multiplexer in this cycle)
   * - 4
     - destination ``msg_in`` port register
   * - 5
     - destination input queue

Five cycles against a limit of six, so one repeater stage can still be added on the longest spine
run. The latency test checks all 64 source and destination pairs.

Floorplan
---------

Tile
~~~~

The tile is 141.264 x 72.360 um, a 2:1 rectangle sized from 5,660 um\ :sup:`2` of cells after
the scan swap at 58% utilisation. Its spine edge is the long north edge in R0 and carries every
wide port, from the west end in this order: ``vec_*``, ``vec_req_*``, ``adj_*``, ``adj_req_*``,
``msg_in_*``, ``msg_out_*``, ``cand_*``, ``home_bound``, ``tile_idle`` (644 pins). The vector
pins span 1.6 to 57.6 um, the request, adjacency and message pins run on to 115.9 um, and the
candidate, bound and idle pins to 139.7 um. Each group is as wide as the cells behind it need,
and never narrower than three M5 tracks a pin. Clock, reset and ring pins use the east edge, scan
and test pins the west edge.

The distance lanes form a row of columns directly behind the vector pins, each lane behind its
own 8 bits of ``vec_data`` with its query slice inside the column. The adder tree converges below
them toward the candidate filter, which sits behind the ``msg_out`` and ``cand`` pins. The queues,
expander and visited filter sit behind the ``adj``, ``adj_req`` and ``msg_in`` pins. Each lane
column is 1.75 um wide, under its own byte of ``vec_data``. Exclusive fences hold the units in
place for global placement only, and are released before repair and legalisation. The tile
routes on M1 to M6 and its power grid ends on M6, which also carries its supply pins.

Top
~~~

Two rows of four tiles face a central spine. Tiles 0 to 3 form the lower row, west to east, and
tiles 4 to 7 the upper row, mirrored about X so that their spine edge faces down. The two tiles of
each row's east half are also mirrored about Y, so every tile's message and candidate pins face
the crossbar at the spine centre. Channels between tiles are at most 12 um and carry clock,
ring, reset and scan. The spine is sized by its horizontal routing (about 1,100 wires cross
either side of the crossbar), not by its cells. At 60 um its horizontal tracks over the home
list overflowed at the first full global route, so it is 72 um. The ``bank_*`` ports lie on the
south edge under their own tile. Their register slices sit in a strip along the south edge, and
the links to the tiles' spine edge run on M7 over the lower row and through the channels. The
crossbar is at the spine centre with the home queue west of it, the query broadcast register at
the centre of the south strip, the top ring node and control ports at the west end. The core
clock enters at the south centre. The top routes on M1 to M7, with an M8/M9 mesh for power.

The die is 627.264 x 238.140 um (core 625.104 x 235.980 um). Channels between tiles are 11.95 um,
the spine 72.36 um, the ends 12 um and the south strip 18.90 um, which is sized for the vector
slices under each column's vector pins and for the query broadcast bus that runs along it.

.. list-table:: Tile placement
   :header-rows: 1

   * - tile
     - orientation
     - lower-left corner (um)
   * - ``u_tile0``, ``u_tile1``
     - R0
     - (13.104, 14.592), (164.352, 14.592)
   * - ``u_tile2``, ``u_tile3``
     - MY
     - (315.624, 14.592), (466.872, 14.592)
   * - ``u_tile4``, ``u_tile5``
     - MX
     - (13.104, 147.456), (164.352, 147.456)
   * - ``u_tile6``, ``u_tile7``
     - R180
     - (315.624, 147.456), (466.872, 147.456)

The tile's abstract obstructs every layer it uses (M1 to M6) over the whole tile, so the top
crosses a tile on M7 only. The global router gives its top layer no capacity over a block that
obstructs the layer below, so the top's global route keeps M8 in the router's range with no
capacity, and M7 stays open over the tiles while signals stay on M1 to M7.

Power
-----

Bumps on a 50 um pitch cover the cluster, VDD and VSS alternating, so each rail's bumps are about
71 um apart. A 20 um landing pad is taken under each bump, which is an integration assumption. The
top grid is an M8/M9 mesh, widest under the pads, with M7 straps down to the tiles' M6 pins and
to the spine rails. Drop analysis is fed across each pad's footprint on the M9 straps, never over
all top straps.

Static drop is limited to 3% per rail at 1.25 times each load's power. Drop is linear in
current, so the limit at the measured power is 2.4%, shared as 0.4% in the tile and 2.0% in the
top, because the two levels' drops add. The two loads are the sustained distance workload with
random vectors and all tiles busy, and scan shift of alternating patterns.

The tile's power was estimated from its clock-tree database at TT, with an input activity of 0.2
and the core clock at 1.2 GHz: 37 mW in a core of 9,765 um2, or 3.8 W/mm2, of which the
registers take 56%. The tile grid has rails on M1 and M2, M5 straps every 2.7 um over the whole
tile and M6 straps every 5.4 um, with one more M6 strap 1.2 um below the spine edge, where the
port buffers sit. At that power the drop inside the tile read 0.22% in the router's analysis
fed at the M6 straps (0.80% with M5 straps every 5.4 um outside the lanes and no strap by the
spine edge).

Test
----

Full scan, 8 chains per tile and 8 in the top, each inside one partition and one shift phase.
Chain lengths in a partition lie within 2% of its longest. A lockup latch (``DLLx1_ASAP7_75t_R``)
is placed wherever a chain passes from one clock tree branch to another, such as from the core
domain to the ring domain. No chain ends on a synchroniser's first stage. Scan ports are declared
in the RTL with outputs tied low, and the flow stitches the chains.

Timing
------

Setup and hold are met in every mode at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
SLVT is at most 28% of the cells of each level and of the whole cluster. Flops and clock buffers
are LVT, port drivers ``BUFx4_ASAP7_75t_R``.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - input and output delay
     - reason
   * - ``bank_*``
     - 330 ps
     - the bank array is the adjacent partition
   * - ``ctl_*``
     - 420 ps
     - the cluster controller is far
   * - ``ring_*``
     - 4.5 ns
     - 100 MHz ring
   * - ``scan_*``, ``test_mode``
     - 4 ns
     - against the port's own shift phase

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets follow from the top's paths. Every tile port is registered inside the
tile except the ready inputs of the four links that the tile drives, so each budget gives the top
the delay of its own register or gate and the wire to the tile, and leaves the tile its port
register or output buffer. Budgets count from the mean clock arrival at the registers, as at the
top. The figures below are the worst over the eight tiles at the top's first placement (estimated
parasitics, ideal clock), and the upper row sets every one of them, because its spine edge is
furthest from the south strip.

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - top measured
     - what sets it
   * - bank responses in
     - 400 ps
     - 341 ps
     - slice register and up to 150 um of M7
   * - ``vec_ready``, ``adj_ready`` out
     - 600 ps
     - 595 ps
     - wire, one gate and the bank array's 330 ps
   * - bank requests out
     - 300 ps
     - 250 ps
     - wire and the slice's enable
   * - ``vec_req_ready``, ``adj_req_ready`` in
     - 500 ps
     - 576 ps before the request slices took their ready from their own register
     - slice register and wire
   * - ``msg_in``, ``home_bound``, ``core_rst_n`` in
     - 400 ps
     - 386 ps
     - spine register and up to 300 um
   * - ``msg_in_ready`` out
     - 600 ps
     - 590 ps
     - wire and the crossbar's arbitration in the same cycle
   * - ``msg_out``, ``cand``, ``tile_idle`` out
     - 520 ps
     - 508 ps
     - wire and the FIFO write
   * - ``msg_out_ready``, ``cand_ready`` in
     - 350 ps
     - 319 ps
     - FIFO state register and wire
   * - ring ports
     - 4.5 ns
     -
     - as at the top
   * - scan ports, ``test_mode``
     - 4 ns
     -
     - as at the top, against the tile's own phase
   * - ``ring_rst_n``
     - 833 ps bound
     -
     - asynchronous, so a maximum delay instead of a budget

Size
----

The plan estimated 28,000 cells a tile, 20,000 of the top's own and 244,000 in all. The first
synthesis (LVT and RVT, scan flops, kept hierarchy) gave more, with ``LANES`` at 32.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - first synthesis
     - area
   * - ``gse_tile``, 32 lanes
     - 28,000
     - 36,820
     - 5,088 um\ :sup:`2`
   * - ``gse_tile``, 16 lanes (for comparison)
     -
     - 30,334
     - 4,269 um\ :sup:`2`
   * - ``lakeshore_gse`` own logic
     - 20,000
     - 44,016
     - 5,760 um\ :sup:`2`
   * - ``lakeshore_gse`` own logic, link FIFOs loading by enable
     -
     - 52,467
     - 6,661 um\ :sup:`2`
   * - cluster
     - 244,000
     - about 339,000
     -

About 45% of the tile's area is flops (7,800 scan flops), from the queues held in flops and the
1,024-bit query beside the lanes. The top's home list alone is 17,571 cells, because one insert a
cycle needs a 56-bit compare and an equality test at each of its 32 entries. Every flop of the
kit has only an inverted output, so about 8,600 inverters follow the top's flops. Sixteen lanes
would not bring the tile to the estimate either, and would halve throughput, so ``LANES`` stays
at 32. The top's link FIFOs later gave up their clock gates, which added the enable
multiplexers of about 2,000 flops (see Clocks, resets and modes). These figures are therefore
the planned sizes: a tile of about 37,000 cells, a top of about 53,000 and a cluster
of about 350,000. Both stay within the sign-off size limits. The
tile outline follows from its area (see Floorplan).

Verification
------------

Each level has its own self-checking bench. The tile bench prints ``FIGURE cycles_per_distance``
(target at most 4) and the top bench ``FIGURE distances_per_kcycle`` (distances completed by all
tiles per 1,000 cycles, target at least 2,000). The Python reference model gives the expected
candidates and steps.

The sustained workload uses a graph in which every vertex has degree 16 (8 adjacency beats).
Neighbour ids, vector elements and query elements come from one 32-bit hash,
``mix32(mix32(key ^ salt) + index * 0x9E3779B9)``, where ``mix32`` is the shift-xor-multiply mix
with multipliers ``0x7FEB352D`` and ``0x846CA68B`` and the salts are ``0x6E656967`` (neighbour),
``0x76656374`` (vector) and ``0x71756572`` (query). An element is the hash's low byte taken as
signed. The seed step has bound 2\ :sup:`23` - 1, so every
distance passes, and 255 hops. The figure is measured over a window of 2,000 cycles that starts
once every tile has completed its first distance and the home list is full, because before the
list is full every candidate must be inserted and the home queue's one insert a cycle holds the
tiles back (R10). The bench also prints the rate over the 2,000 cycles from every tile's first
distance, which includes that start. These runs also give the activity for the functional drop
analysis.

Models
------

Two Murphi models, run by ``make model`` with rumur outside CI, check the protocols that the RTL
keeps. Both follow the RTL as built, including the crossbar's drop (R18) and the home list's
two insert stages.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - checks
   * - message network
     - 2 tiles, 3 sources (2 tiles and the seed), 2-entry ingress FIFOs, a 1-entry input queue
       behind the ``msg_in`` register, the ``msg_out`` register as the output queue, neighbour
       queue 2, tag FIFO 2, expander with one step, lists of any length
     - 18.7 million, 90 s
     - per-pair order, delivery to the owner, no loss but the two counted drops, the seed never
       dropped, no unexpected message (a beat with no list outstanding, a vector with no tag, a
       push into a full queue), no deadlock, and every state drains once the bank answers at
       once and no new work comes
   * - home queue insert pipeline
     - 3 links, 3 entries, 5 keys (pairs of keys tie in distance)
     - 1.5 million, 63 s
     - the list ascending, distinct, filled from entry 0 and equal after every cycle to the
       smallest distinct keys applied, the duplicate and drop flags, and that a tile's
       ``home_bound`` drop only removes a key that can never enter the list

The message model leaves out the second tile's interior (it takes one step at a time and ends it
with at most one new step), the request slices and spine registers, the visited filter (folded
into the number of survivors), four-beat vectors, reset and the counters. Two full tiles ran past
five minutes. The home queue model leaves out the tile's decision and candidate registers (tiles
offer any key at any time), the read-out and the counters.

The models settled these rules, which the sections above keep:

- The arbiter's pointer moves on every grant, dropped ones included. A dropped step leaves a gap
  in its pair, and later steps of the pair still arrive in order.
- "Output queue full" is the count at the start of the cycle, with no credit for a pop in the
  same cycle. The step is offered once.
- An adjacency beat is taken only when the neighbour queue has room for all its ids, or the
  tile's credit promises it, so a neighbour queue of one entry would deadlock on a beat with two
  survivors.
- Duplicates are checked before the drop.
- The tile compares with ``home_bound`` by ``<=``. With ``<`` a key that ties the last entry's
  distance but has a smaller vertex is lost.
- The first candidate of a query must reach the tile at least two cycles after the list clears,
  so that ``home_bound`` no longer holds the old query's bound. The query load guarantees this.
- With the crossbar's drop, the tile's drop at a full output queue is no longer needed to break
  every cycle of waits. It still keeps the distance stage moving. The plan's waiting crossbar with
  the tile's drop does not deadlock either, so R18 is a throughput fault, not a deadlock.

Broken copies were run once to see each model fail: a ``msg_in`` ready without the step arriving
in the same cycle (push into a full input queue), the plan's waiting crossbar with an output queue
that stalls instead of dropping (deadlock after 81 million states), an apply stage without the
correction (a key inserted twice), a tile dropping at ``distance >= home_bound`` (a tie lost) and
candidates allowed in the cycle after the clear (a key of the new query dropped).
