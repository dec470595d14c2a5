# lakeshore-gse

lakeshore-gse is the graph search engine of one search cluster in a vector search accelerator.
Eight identical tiles (`gse_tile`) expand walk steps, fetch neighbour vectors from the bank array
and compute squared L2 distances against the query; the top (`lakeshore_gse`) joins them with a
message crossbar, a home queue of the 32 best candidates, the bank-array port pipelines, the query
sequencer and a register ring. The target is ASAP7 at 1.2 GHz.

![The placed top: eight tiles (grey) in two rows facing the spine, the crossbar (orange) and home queue (red) at the spine centre, the bank slices (blue) in the south strip, the query register (green) at its centre, and the controller port and ring node (purple) at the west end](runs/top-placed.png)

The design is not signed off. This milestone takes both levels to detailed placement; routing,
scan stitching, the power grid and the full sign-off run come next.

## Targets and measured figures

Figures are from commit b333506 (RTL of b9eee41; a64e5da later folds two identical FIFO modules into one without changing logic) and the runs named in the table; each run's record is under
`runs/`.

| target | limit | measured | from |
|---|---|---|---|
| tile throughput | at most 4 cycles a distance | 4.0 | tile bench `workload` (sign-off bench check) |
| cluster throughput | at least 2,000 distances per 1,000 cycles | 2,000.0 once the home list is full, 1,999.0 from every tile's first distance | top bench `workload` |
| tile-to-tile latency | at most 6 cycles | 5 on all 64 pairs | `make latency` |
| placed setup at SS, 5% OCV, uncertainty, scan flops (this milestone) | -42 ps or better | tile -7.0 ps, top +3.8 ps (TNS 0) | `make tile-place`, `make top-place`; runs/2026-12-20-top-placement.rst |
| tile after its clock tree, SS and FF | no negative slack | setup +0.8 ps, hold +28.2 ps (SS) and +9.8 ps (FF), skew 73 ps | `make tile-cts`; runs/2026-12-20-tile-clock-tree.rst |
| top global route | no overflow | 12,000 overflow, setup -185.5 ps with global-route parasitics | `make top-route-global`; runs/2026-12-20-top-global-route.rst |
| setup and hold in every mode, SS and FF, routed | no negative slack | not measured (not routed) | |
| SLVT share | at most 28% per level and cluster | tile 0.02%, top 0.20%, cluster 0.05% (placed) | `make slvt` |
| static IR drop, both loads | 0.4% tile, 2.0% top | not measured | |
| scan | 8 chains a partition, within 2%, lockup latches | scan flops in place, chains not stitched | |
| bench mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels | sign-off mutants check, CI run of commit b333506 |
| bench coverage (from RTL freeze) | 90% lines and branches | tile 100% and 99.5%; top 99.5% and 97.4% | sign-off coverage check |
| cells, tile | planned 28,000, corrected to 37,000 | 36,822 synthesised | runs/2026-12-20-tile-first-synthesis.rst |
| cells, top's own | planned 20,000, corrected to 46,000 | 45,848 synthesised | runs/2026-12-20-top-synthesis.rst |

`LANES` is 32. Sixteen lanes would halve throughput and still miss the 28,000-cell estimate
(30,334 cells), so the planned sizes were corrected instead.

## Closed and open

Closed in this milestone:

- Specification, interface and design review (R1 to R18) in `doc/`.
- RTL of both levels at full size, with clock gates, clock multiplexers and synchronisers behind
  wrappers and scan ports declared.
- The Python reference model, and Murphi models of the message network and the home queue insert
  pipeline (`make model`, about 2.5 minutes).
- Self-checking benches of both levels (11 tile runs, 12 top runs), the 16-lane tile check
  (`make lanes16`), the latency test, mutants in CI.
- Constraints for `func`, `shift` and `capture` at both levels, and the Tcl flow through detailed
  placement of the tile and the top, with floorplans from the data flow.
- Sign-off's early checks pass on the placed tile and on the top's netlist. A whole tile run ends
  SIGNOFF OPEN: lock, design, bench, coverage, mutants, size and goals pass, and every layout
  check is listed in `signoff/pending`.

Open:

- Detailed routing, the top's clock tree, scan stitching, power grids, drop analysis, GDS and
  hand-off views. Every such sign-off item is listed in `signoff/pending`.
- The top's global route still overflows (12,000, mostly under the inner columns' vector slices,
  where the query broadcast bus passes), and timing after it needs repair on global-route
  parasitics (runs/2026-12-20-top-global-route.rst).
- `scan_en` is not yet buffered to its 7,914 sinks in the tile, and the tile's hold buffers come
  mostly from input minimum delays of zero (runs/2026-12-20-tile-clock-tree.rst).
- The shift workload runs for the shift-load variant (`-D load=shift`) are not written yet.
- The top's early check cannot judge paths into the tiles, since CI does not build the tile's
  timing model.
- Mutants of other draws (sign-off's `--seed 1` and `--seed 2`) leave survivors: top 28 of 30 and
  27 of 30, tile 28 of 30 and 27 of 30. Those that no port can show: an always-on clock-gate
  enable in the adder tree's first level (the extra load is overwritten before use), an OR term in
  the home list's write that never changes, the beat count in the distance array's busy term,
  `test_mode` in the tile's shift select and the test clock of the clock multiplexer (shift mode
  only, no chains in RTL), an adjacency request going out a cycle later (no latency is specified),
  and the ring crossing's running flags (only within 8 ring cycles after a core reset, with a write
  just before it ends). Two status-path crossing mutants of the tile (an inverted restart value
  and an inverted synchroniser) are not yet analysed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gse_pkg.sv` holds formats, `LANES` and the ring map |
| `tb/` | the self-checking benches of both levels and the bank-array model; `tb/pending` lists known bench misses |
| `model/` | Python reference model (`gse_model.py`, `gse_cluster.py`) and the Murphi models (`model/murphi/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`), arranged by clock and interface |
| `flow/` | our Tcl flow: shared stage scripts and procs, and a setup, floorplan, clock and ECO file per block |
| `signoff/` | sign-off configuration per level, the locked limits, and `signoff/pending` |
| `designs/` | design descriptions read by sign-off |
| `scripts/` | project checks: latency, floorplan rules, 16-lane compare, models |
| `tests/` | bench case files (generated by the reference model), the latency bench, bad inputs for the checks |
| `doc/` | specification, interface, design review |
| `runs/` | run records, `runs/table.csv`, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (used in place; run-time copies go under `build/`). `make model`
also needs `rumur` (Debian package).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: both levels' lock, design and bench checks, mutants, tile-to-tile latency, the tile's flow to global placement, the floorplan rules and their bad-input case, and sign-off's early checks on the placed tile and the top's netlist |
| `make tile-place`, `make top-place` | synthesis, floorplan, global and detailed placement of each level |
| `make model` | the Murphi models (outside CI) |
| `make lanes16` | the tile bench at 16 lanes |

`build/` is scratch space; every result is rebuilt from committed files.
