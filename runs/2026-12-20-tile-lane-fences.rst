Tile lane fences
================

The floorplan put each lane's cells in a column under its byte of ``vec_data`` as
an inclusive region. Global placement ignored it: its log named only the
top-level region.

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: Top-level
   [INFO GPL-0014] Region name: top-level.

The floorplan check then found 25 of the 32 lanes more than a column away from
their pins (``FAIL lane columns: 32 lanes, 25 away from their pins``). With a
group on each region the placer does honour them, but as exclusive fences, and
boxes that covered the whole core left no room for the ring node and the tile's
glue logic (``GPL-0301 Utilization 1697.913 % exceeds 100%``).

The fix: exclusive fences for the 32 lane columns (each with its byte of the port
register), the adder tree under them and the queue and candidate units behind
their pins, each sized from its cells' area at 65% fill, so part of the east side
stays free. The fences hold only for global placement and are dropped before
port buffering, repair and legalisation, which may then use any row.

.. list-table::
   :header-rows: 1

   * - run
     - lanes behind their pins
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - area (um2)
   * - inclusive regions
     - 7 of 32
     - +31.4
     - 0
     - +29.1
     - 5,652
   * - fences for global placement
     - 32 of 32
     - +6.5
     - 0
     - +29.6
     - 5,756

Both at SS with estimated placement parasitics, ideal clocks, 25 ps of
uncertainty and 5% derates. The RTL changed between the two runs as well, so the
slack is not the fences' alone. In both the worst paths start at tile inputs: at
first ``adj_req_ready`` into the enable of the 32-bit request register, then
``msg_in_valid`` into the enable of the 80-bit ``msg_in_data_q`` register, which
the RTL can remove. Congestion and routing were not run.
