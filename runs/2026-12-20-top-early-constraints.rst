Top constraints in the early check
==================================

The tile's timing model is written without case analysis, so it keeps the arcs
of both inputs of the tile's clock multiplexers: 1,084 arcs against ``core_clk``,
1,139 against ``scan_clk`` and 57 against ``ring_clk``. At the top every tile port
is then timed against a functional clock and a shift phase at once.

The first top constraints declared the two sets logically exclusive. The early
check rejected that as an unbounded crossing:

.. code-block:: text

   FAIL  constrained  23 of 26 items passed
     fail crossings/func: core_clk to scan_clk0: no bound on the paths to u_tile0/adj_data[0] ...
     note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

The groups were replaced by a bound of one shift period (10 ns) between the
functional clocks and the shift phases, with hold removed, each with its reason.
The real check of each port stays with the clock that passes in the mode
(``core_clk`` in func and capture, the partition's phase in shift).

.. list-table::
   :header-rows: 1

   * - constraints
     - sdc
     - constrained
     - exceptions
   * - exclusive clock groups
     - pass
     - fail (3 modes)
     - pass
   * - 10 ns bounds between functional and shift clocks
     - pass
     - pass
     - pass

Both runs were ``signoff run ... --early build/lakeshore_gse/synth.v`` with the
tile declared as a macro with its views. The figure ``excepted_endpoints`` rose
from 19,105 to 38,176, since every tile input now has an excepted pair of arcs;
the whole run will record it.
