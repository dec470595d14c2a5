Top first placement
===================

The top placed with the tile's views taken after the tile's clock tree, at SS
with estimated placement parasitics and ideal clocks at the top. Every failing
path but two starts or ends at a cluster controller port:

.. code-block:: text

   tns max -6891.28
   wns max -261.29
   u_crossbar/g_source[8].u_ingress.u_tail_gate.u_icg/ENA   755.32 1016.61 -261.29 (VIOLATED)
   u_query_bcast/idle_q$_SDFF_PN0_/D                        779.75 1012.00 -232.25 (VIOLATED)
   u_query_bcast/queries_done_q[4]$_SDFFE_PN0P_/D           779.82  875.07  -95.25 (VIOLATED)
   u_home_queue/u_list/entry_valid[31]$_SDFFE_PP0P_/D       775.38  855.00  -79.62 (VIOLATED)

The controller's ports are at the west end and its budget is 420 ps, so about
390 ps remain for everything inside. ``ctl_seed_valid`` and ``ctl_qry_valid`` go
through the query sequencer's state logic in the south strip's centre (about
300 um away) and on to the crossbar's seed ingress at the spine centre in the
same cycle; ``ctl_cand_ready`` drives the home list's read-out and the query
counter; ``ctl_qry_ready``, ``ctl_seed_ready`` and ``ctl_idle`` come from
registers at the strip centre. No placement setting recovers 260 ps over 300 um.
The fix belongs to the RTL: a one-entry register slice at the west end on each
controller link (query beats, seed, candidates) and the controller's ready and
idle outputs registered there, as the bank ports already do, which costs one
cycle of latency on the controller links only.

Of the 121 failing endpoints, 119 are controller paths. The others:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_tile7/vec_ready`` to ``bank_vec_ready[7]``
     - -4.7
     - the tile model's clock-to-output includes the tile's own clock tree, which
       the top's ideal clock does not yet balance
   * - ``ring_rst_n`` to ``u_tile7``
     - -0.2
     - the raw ring reset runs the length of the cluster to tile 7's synchroniser
       within one core period; buffering at the next repair covers it

Paths between the top's own registers meet (worst +1.5 ps, the home list's
merge key). Paths into the tiles gain the tile's insertion delay (290 ps) while
the top's clock is ideal, so both kinds of tile path are judged properly only
after the top's clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - standard cell area (um2)
   * - views of the placed tile, no tree
     - -2,900.5 (global placement)
     - -8,352,926.5
     - -2,768.1
     - 7,721
   * - views after the tile's tree
     - -261.3
     - -6,891.3
     - +29.2
     - 7,702

The floorplan rules all passed on the placed top (8 tiles in their orientations,
channels 10 um, spine 60.5 um, ports on their sides, 8,623 scan flops). Global
routing, the top's clock tree and hold repair were not run.
