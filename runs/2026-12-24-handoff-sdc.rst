Hand-off SDC: sign-off's reference register at every corner
============================================================

The hand-off SDC of each mode was written in a session with SS loaded alone, no parasitics and no
estimate, so ``at_mean_arrival`` ranked the registers' clock arrivals without wire delay. The
tile's committed ``gse_tile.func.sdc``, ``.capture.sdc`` and ``.shift.sdc`` (commit e9e5013)
named the idle spare flop ``spare_11_sdfh0/CLK`` on all 1,290 (func, capture) and 1,394 (shift)
core-clock port delays. The timing models, in contrast, are written with ``final.spef``.

What sign-off names
-------------------

Sign-off times each mode in one session a corner, with its own extraction of that corner, and
writes the constraints as it read them (``timing/MODE/CORNER/effective.sdc``). Its reference
registers on the tile built this session (tile flow of commit 24a2de0), functional-load run of
commit c76be4d:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core-clock ports (1,290)
     - ring-clock ports (68)
   * - func, SS
     - ``u_expander/lookup_vertex0[23]``
     - ``u_ring_node/u_crossing.status_ring[46]``
   * - func, FF
     - ``u_vector_fetch/g_tag[4].stored[14]``
     - ``u_ring_node/u_crossing.status_ring[1]``
   * - func, TT
     - ``u_neighbour_queue/g_entry[11].entry_data[17]``
     - ``u_ring_node/u_crossing.status_ring[7]``
   * - shift, SS
     - ``msg_in_data_q[59]`` (all 1,394 ports, on ``scan_clk``)
     -

No single register is sign-off's choice at every corner, so one SDC a mode cannot name the same
reference as sign-off.

Attempts
--------

1. SS and FF in one session, ``final.spef`` read for each corner (commit c76be4d): the register
   nearest the mean at both corners together, ``u_distance_array/u_tree/g_level[3].g_group[0].total_q[11]``
   in func and capture and ``u_expander/decide_vertex0[19]`` in shift. ``make
   handoff-sdc-check-tile`` failed: at func SS every core-clock port's slack differed from the
   constraints' by up to 2.09 ps (1,291 of 1,379 port checks over 0.5 ps), and in shift mode the
   constraints side itself resolved ``u_expander/decide_vertex0[19]`` where sign-off had
   ``msg_in_data_q[59]``: the plain libraries leave the registers behind a clock gate without a
   clock when ``scan_en`` is 1, and sign-off times them.
2. One SDC a mode and corner (SS, FF, TT), each written in a session of that corner alone with
   ``final.spef`` and the clock gates' libraries that the flow's shift sessions read
   (commit 29ce369). Each file names sign-off's register for that mode and corner.

The check
---------

``make handoff-sdc-check`` (``scripts/handoff_sdc_check.sh``, ``scripts/port_slacks.tcl``) runs
two sessions a mode and corner on the level's final netlist with the functional sign-off run's
parasitics of that corner: one reads the mode's constraints as sign-off reads them, the other the
hand-off SDC. Each port's worst setup and hold slack is read on its own buffer beside the pin. It
fails on a difference over 0.5 ps, a port in one list only, a missing file or output, and on
reference pins in the constraints session that differ from those in sign-off's effective
constraints. On the tile, with the second attempt's files:

.. code-block:: text

   handoff-sdc gse_tile func SS: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile func FF: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile func TT: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile capture SS: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile capture FF: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile capture TT: 1379 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile shift SS: 485 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile shift FF: 485 port checks, largest difference 0.00 ps, 0 failed
   handoff-sdc gse_tile shift TT: 485 port checks, largest difference 0.00 ps, 0 failed

Its bad input (``make handoff-sdc-check-test``) is the functional SDC committed at e9e5013, read
for each corner, against the signed-off tile (commit 29ce369):

.. code-block:: text

   handoff-sdc gse_tile func SS: 1379 port checks, largest difference 10.32 ps (adj_req_vertex[1] setup), 1291 failed
   handoff-sdc gse_tile func FF: 1379 port checks, largest difference 1.73 ps (adj_data[2] hold), 1325 failed
   handoff-sdc gse_tile func TT: 1379 port checks, largest difference 4.69 ps (adj_data[30] setup), 1291 failed
   rejected as expected

The first attempt above is a second bad input, seen failing.

The tile's committed views (``views/gse_tile``) now hold nine SDC files in place of three, and the
tile's sign-off configuration holds each to the build by a ``[[rebuilt]]`` entry. The top's
hand-off SDC is written by the same stage and has not been written on this build.
