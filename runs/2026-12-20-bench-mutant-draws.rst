Benches: other mutant draws, and the top's chains and SLVT share
================================================================

Mutant draws
------------

Sign-off's mutants check with other draws, each with its own ``--out`` under
``build/``, on the RTL of commit 3156c01:

- ``signoff run signoff/lakeshore_gse.toml --only mutants --seed 1`` (and
  ``--seed 2``), ``signoff run signoff/gse_tile.toml --only mutants --seed 1``
  (and ``--seed 2``), before and after the bench changes of commit 86f1b1e;
- the default draw of both levels, and ``--only lock,design,bench,coverage``
  of both levels, after them.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (all / control)
     - after (all / control)
   * - tile, seed 1
     - 29/30, 20/20
     - 29/30, 20/20
   * - tile, seed 2
     - 28/30, 19/20
     - 30/30, 19/20
   * - tile, default
     - 30/30, 20/20
     - 30/30, 20/20
   * - top, seed 1
     - 29/30, 19/20
     - 30/30, 19/20
   * - top, seed 2
     - 29/30, 19/20
     - 30/30, 19/20
   * - top, default
     - 30/30, 20/20
     - 30/30, 20/20

Top coverage after the changes: 784 of 784 lines and 306 of 306 branches
(``gse_crossbar.sv`` line 173 reached in the workload run, where the drop
count reads 65,535 after 36,451 cycles); tile 100% of both. The top bench's
runs took 36.2 s in all, against 23.2 s before. The four survivors left, and
why no port shows them, are listed in the README.

The top's chains and SLVT share
-------------------------------

On the top's global-route database of runs/2026-12-20-top-route-fixes.rst:

.. code-block:: text

   make scan-check-top SCAN_TOP_DB=build/lakeshore_gse/route_global.odb
   ok   length balance: 1180 to 1181 flops, 0.08% below the longest (limit 2.0%)
   ok   lockup latches: 0 clock branch changes without a lockup latch []
   make scan-shift-top SCAN_TOP_DB=build/lakeshore_gse/route_global.odb
   %Error: ... Unsupported in C: Instance has the same name as variable: 'core_clk_mux_input0'
   SCAN SHIFT FAIL: verilator failed

   openroad -python -exit scripts/slvt_share.py build/gse_tile/final.odb build/lakeshore_gse/route_global.odb 28
   gse_tile                     115 of   41490 cells SLVT,   0.28% (ok, limit 28.0%)
   lakeshore_gse own           3606 of   67454 cells SLVT,   5.35% (ok, limit 28.0%)
   cluster (8 tiles)           4526 of  399374 cells SLVT,   1.13% (ok, limit 28.0%)

The shift simulation's 50 errors all name buffers of the top's clock script
whose output nets carried the buffer's name; commit b5f4d9e names the nets
apart, and the top has not been run again with it.
