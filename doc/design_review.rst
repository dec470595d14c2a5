Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the
requirements and the plan. Each finding below is a concrete failing case worked through the plan,
with the fix that the specification now carries and the test or run that covers it. R1 to R12
came from the first review. R13 to R17 came from a second reading of the plan and the
requirements. R18 was found by the top bench's sustained workload run and the crossbar was
changed for it, which the message network model was then run against.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Only a query load cleared the visited filter. After about 450 survivors a new id survives
       with probability under 1/8, so a tile reaches about 480 distances in 2,000 cycles and the
       cluster about 1,930 per 1,000 cycles, below 2,000.
     - serious
     - The filter clears itself when its count of set bits reaches ``FILTER_THRESHOLD``
       (default 256). A revisit after a clear is removed by the home queue's duplicate check.
     - tile bench ``workload`` (1,301 distances at full rate, two or more filter clears), top bench ``revisit``
   * - R2
     - Loading the next query erased the unread result list, an empty list had no transfer to
       carry ``ctl_cand_last``, and ``ctl_idle`` stayed high after a seed.
     - serious
     - Sequencer states idle, loading, seeded, running, done and read-out. ``ctl_qry_ready`` stays
       low until the read-out ends. An empty list is one transfer with last and empty set.
       ``ctl_idle`` is high only in idle.
     - top bench ``sequencer``
   * - R3
     - Choosing ``LANES`` by cell count could give 24 to 31 lanes, which breaks the byte-per-lane
       and query-slice mapping and takes 5 or 6 cycles a distance.
     - serious
     - ``LANES`` is 32 or 16, the values that divide the beat. 32 is kept (see R17).
     - tile bench at 32 lanes, ``make lanes16`` (tile bench at 16 lanes, model compare)
   * - R4
     - Adjacency and vector requests shared one link with in-order responses. A long list filled
       the neighbour queue, adjacency ready fell mid-list, and vector responses queued behind the
       adjacency tail, so the tile and then the cluster hung.
     - serious
     - Separate adjacency and vector links, each ordered within its own kind, served
       independently by the bank array. The expander holds two steps.
     - tile bench ``deep_lists``, top bench ``stall_adj``, message network model
   * - R5
     - A core reset alone left bank responses in flight. The top left reset before the tiles and
       accepted stale beats, which paired with the wrong requests for the rest of the run.
     - serious
     - The core reset is shared with the bank array's link logic, and equal-depth reset
       pipelines take the top and all tiles out of reset in the same cycle.
     - tile bench ``core_reset``, top bench ``core_reset``
   * - R6
     - The ring-to-core toggle handshake behaved by parity across a reset of one side. After an
       even number of writes a core reset copied nothing, and a ring reset looked like a
       transfer.
     - serious
     - Each side takes the other's synchronised toggle as its start state on leaving reset. A
       core reset is reported to the ring node, which sends every register again (see R15).
     - tile bench ``ring_reset`` and ``registers``, top bench ``ring_reset``
   * - R7
     - The drop budget split of 0.6% tile and 1.8% top fails with one feed point per bump. With
       VDD and VSS alternating, each rail's bumps are 71 um apart and point feeds read about 2%
       in the top alone.
     - serious
     - Feeds across a 20 um pad under each bump, M8/M9 widest under the pads, power density
       estimated before the grid is drawn, split 0.4% tile and 2.0% top.
     - sign-off drop analysis on both levels and both loads (not run yet)
   * - R8
     - Two-entry slices on every bank link put the top about 40% over 20,000 cells.
     - serious
     - One-entry slices with ready through one gate. The planned size is corrected after the
       first synthesis.
     - first synthesis cell count (runs: tile first synthesis, top synthesis)
   * - R9
     - Query beats crossed the cluster in one cycle, about 580 um from the west end to tile 7's
       vector pins.
     - serious
     - Broadcast register at the centre of the south strip, and a multiplexer ahead of each slice
       so that the slice registers the query beat.
     - top placement timing (runs: top first placement)
   * - R10
     - With a loose bound eight tiles make up to 2 candidates a cycle against the home queue's
       one insert, which halves throughput.
     - serious
     - ``home_bound`` to every tile, which drops candidates above it. The result is unchanged.
     - tile bench ``home_bound``, top bench ``bound_all``, home queue model
   * - R11
     - Ties at the 32nd slot made the result depend on arrival order.
     - minor
     - The list holds the 32 smallest distinct (distance, vertex) keys.
     - top bench ``model``, tile bench ``compare``, home queue model
   * - R12
     - The spine's horizontal wire count was understated (about 1,110 wires, not 900).
     - minor
     - The spine starts at 60 um, the outline at about 520 x 190 um.
     - first top global route (not run yet)
   * - R13
     - A core reset alone left the cluster controller out of step. With query beat 0 sent, the
       controller saw only ready low, continued with beats 1 to 3, and the idle sequencer took
       beat 1 as beat 0. A reset while running left the controller waiting for
       ``ctl_cand_last``, and one during read-out appended the next list to the truncated one.
     - serious
     - The core reset also resets the controller's link logic. Both sides discard the current
       query, seed and read-out, and the controller restarts from beat 0.
     - top bench ``restart`` (a core reset in each sequencer state)
   * - R14
     - A registered ready at the sending tile loses or repeats transfers. The ingress FIFO fills
       in cycle 1 but the tile still sees cycle 0's ready, so it counts C as taken and C is lost;
       holding B until the registered ready is seen sends B twice. A repeated vector request
       shifts every later response against the tag FIFO.
     - serious
     - On the links that the tile drives, the incoming ready enables the sending register
       directly, and the path is budgeted at both levels. These ready inputs are exempt from the
       registered-port rule.
     - tile bench ``backpressure`` (two seeds), top bench ``backpressure`` (two seeds)
   * - R15
     - The toggle restart rule lost the core-reset report. With the core toggle at 1 and the ring
       acknowledge at 0, the ring accepts the old status, the core leaves reset, starts its
       toggle at 0, sends the report as 1 and sees acknowledge 1. The ring sees no new transfer
       and never sends its registers again, so the core keeps a threshold of 256.
     - serious
     - The core reset is reported as a level of its own, held until the ring acknowledges it,
       and both toggles restart from a known value during that exchange.
     - tile bench ``registers`` (core resets during configuration transfers, after odd and even numbers of writes)
   * - R16
     - Scan data ports had no reference phase. A tile of phase 1 could be signed off against its
       own phase while the chip launched all 72 inputs at 0 ns, so the tile captured at 2.5 ns
       inside the arrival window, and tile 3's output launched at 7.5 ns arrived after a common
       sample at 10 ns.
     - serious
     - Every scan data port is specified and constrained against its own partition's phase
       clock, and the chip launches and samples it on that phase.
     - scan port constraints in each level's shift-mode SDC
   * - R17
     - The lane rule could choose 16 lanes when 32 came out further from the 28,000-cell estimate,
       which halves throughput and fails both locked goals for good, although 32 lanes fit the
       56,000-cell limit.
     - serious
     - ``LANES`` stays at 32, the tile outline follows the first synthesis, and the estimated
       cell count is corrected in the documents.
     - first synthesis cell count (runs), tile bench throughput run
   * - R18
     - Head-of-line blocking in the crossbar. Under sustained load every destination's input
       queue is full, so every ingress FIFO head waits on a busy destination and holds back steps
       for idle tiles. Every FIFO was full for 97% of the window, tile 0 received 35 steps in
       2,000 cycles, and the cluster made 1,975 and then 1,778 distances per 1,000 cycles.
     - serious
     - A step granted to a destination that cannot take it is dropped and counted in the top's
       ``DROPPED_STEPS``. The seed is never dropped. Pair order is kept.
     - top bench ``workload`` (2,000 distances per 1,000 cycles), message network model
