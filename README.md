# lakeshore-gse

lakeshore-gse is the graph search engine of one search cluster in a vector search accelerator.
Eight identical tiles (`gse_tile`) expand walk steps, fetch neighbour vectors from the bank array
and compute squared L2 distances against the query; the top (`lakeshore_gse`) joins them with a
message crossbar, a home queue of the 32 best candidates, the bank-array port pipelines, the query
sequencer and a register ring. The target is ASAP7 at 1.2 GHz.

![The placed top: eight tiles (grey) in two rows facing the spine, the crossbar (orange) and home queue (red) at the spine centre, the bank slices (blue) in the south strip, the query register (green) at its centre, and the controller port and ring node (purple) at the west end](runs/top-placed.png)

The design is not signed off. This milestone takes both levels towards GDS: scan chains,
clock trees, shift-mode hold, power grids and the routing, GDS and hand-off stages are in the
flow; the tile is in detailed routing and the top has its clock tree. RTL is unchanged since
b9eee41 and is not yet declared frozen.

## Targets and measured figures

Figures are from the runs named in the table, made with the scripts of commit d43d11e (the tile's
scan-clock constraints changed after them, in b95b896); each run's record is under
`runs/`.

| target | limit | measured | from |
|---|---|---|---|
| tile throughput | at most 4 cycles a distance | 4.0 | tile bench `workload` (sign-off bench check) |
| cluster throughput | at least 2,000 distances per 1,000 cycles | 2,000.0 once the home list is full | top bench `workload` |
| tile-to-tile latency | at most 6 cycles | 5 on all 64 pairs | `make latency` |
| tile setup and hold at SS and FF, 5% OCV, uncertainty | no negative slack | after the tree +1.9 ps setup, +4.4 ps (SS) and +1.1 ps (FF) hold; after global route and repair -13.1 ps setup (TNS -129.8 ps), +1.6 ps hold | `make tile-route-global`; runs/2026-12-20-tile-scan-chains.rst |
| tile shift-mode hold | no negative slack | +4.0 ps over SS and FF after its repair, before routing | the same run |
| top after its tree, SS and FF | no negative slack | setup -63.4 ps (crossbar clock-gate enables), hold -249.8 ps at FF (tile scan ports in func mode); shift-mode hold +3.8 ps after its repair | `make top-route-global`; runs/2026-12-20-top-flow-to-global-route.rst |
| top global route | no overflow | 3,590 in a scratch run with the query beats through the centre channel (12,000 before); the committed flow's route had not cleared its overflow | runs/2026-12-20-top-clock-tree.rst |
| setup and hold in every mode, SS and FF, routed | no negative slack | not measured (not routed) | |
| SLVT share | at most 28% per level and cluster | tile 0.02%, top 0.20%, cluster 0.05% (placed, last milestone) | `make slvt` |
| static IR drop, both loads | 0.4% tile, 2.0% top | tile 0.22% in the router's analysis at an estimated 37 mW (TT, activity 0.2); sign-off drop not measured | runs/2026-12-20-tile-scan-chains.rst |
| scan | 8 chains a partition, within 2%, lockup latches | tile 981 to 982 flops (0.1%), 6 lockup latches; top 1,170 to 1,171 (0.09%), 8 | `make scan-check` and `make scan-shift` (0 wrong bits) on the tile's clock-tree database; top on a scratch placement |
| bench mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels | sign-off mutants check on the benches of commit ae93806 |
| bench coverage | 90% lines and branches | tile 100% and 100%; top 100% and 99.7% (two exclusions with reasons) | sign-off coverage check, `make function` |
| cells, tile | planned 28,000, corrected to 37,000 | 36,822 synthesised | runs/2026-12-20-tile-first-synthesis.rst |
| cells, top's own | planned 20,000, corrected to 46,000 | 45,848 synthesised | runs/2026-12-20-top-synthesis.rst |

`LANES` is 32. Sixteen lanes would halve throughput and still miss the 28,000-cell estimate
(30,334 cells), so the planned sizes were corrected instead.

## Closed and open

Closed:

- Specification, interface and design review (R1 to R18) in `doc/`.
- RTL of both levels at full size, with clock gates, clock multiplexers and synchronisers behind
  wrappers and scan ports declared.
- The Python reference model, and Murphi models of the message network and the home queue insert
  pipeline (`make model`, about 2.5 minutes).
- Self-checking benches of both levels (12 runs each, the shift workload runs among them), the
  16-lane tile check (`make lanes16`), the latency test, mutants and coverage in CI.
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow: synthesis, floorplan, placement, scan stitching by location and its reorder by clock
  arrival after the tree, `scan_en` buffering, clock trees, shift-mode hold repair, global route
  with repair, and the detailed routing, fill, final files, GDS and hand-off stages
  (`make handoff`).
- Project checks, each seen to fail on a bad input: scan chains (`make scan-check`), scan shift
  simulation through every chain (`make scan-shift`), four-state reset (`make reset-check`), flat
  timing of the cluster (`make flat-timing`), clock insertion and skew (`make clock-report`),
  SLVT share, latency and the floorplan rules.

Open:

- The tile's detailed routing took about three hours on 8 threads to reach no violation (14,573
  after the first pass, mostly M3 spacing and M2 end-of-line; the M2 to M5 via stacks under the
  2.7 um M5 straps are the first cause to look at), and the stage then stopped at filler
  placement for want of LVT fillers, before saving (runs/2026-12-20-tile-scan-chains.rst). The
  routing stage now saves first and the final stage fills with every flavour. No level has a
  GDS, a whole sign-off run, hand-off views, drop figures of either load or flat timing yet.
  Every such sign-off item is listed in `signoff/pending`.
- The tile's scan-clock crossings in func and capture modes now carry a one-period bound and no
  hold check (sign-off's early check passes on the tile's clock-tree database); the tile has not
  been run through the flow with them.
- The top: the crossbar's clock gates sit about 240 ps earlier in the tree than the ingress
  registers that launch their enables (setup -63.4 ps after repair); the tiles' `scan_in` pins in
  func mode are timed from the scan phase's ideal edge (hold -249.8 ps at FF after 508 buffers);
  the committed flow's global route did not clear its overflow in four rounds of congestion
  iterations, with 2,327 more hold buffers than the scratch run; `ring_rst_n` to the far tiles
  misses its one-period bound by 186 ps at global route (runs/2026-12-20-top-flow-to-global-route.rst).
- The tile's setup at global route misses by 13.1 ps on `adj_req_ready` to the request registers.
- RTL freeze is not declared; the top's crossbar clock-gate enables and the ring reset to the far
  tiles may need RTL changes.
- `gse_crossbar.sv` line 173 (`DROPPED_STEPS` saturating) is not covered: it needs 65,536 drops.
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
| `tb/` | the self-checking benches of both levels, the bank-array model, and the benches of the scan shift and four-state reset checks |
| `model/` | Python reference model (`gse_model.py`, `gse_cluster.py`) and the Murphi models (`model/murphi/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`), arranged by clock and interface |
| `flow/` | our Tcl flow: shared stage scripts and procs, a setup, floorplan, clock and ECO file per block, and the make rules of each level |
| `signoff/` | sign-off configuration per level, the locked limits, and `signoff/pending` |
| `designs/` | design descriptions read by sign-off |
| `scripts/` | project checks (latency, floorplan rules, scan chains and shift, four-state reset, flat timing, clock report, SLVT share, 16-lane compare, models) and the GDS and picture scripts |
| `tests/` | bench case files (generated by the reference model), the latency bench, bad inputs for the checks |
| `doc/` | specification, interface, design review |
| `runs/` | run records, `runs/table.csv`, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (used in place; run-time copies go under
`build/`). `make model` also needs `rumur` (Debian package).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: both levels' lock, design, bench and coverage checks, mutants, tile-to-tile latency, the tile's flow to global placement, the floorplan rules and their bad-input case, sign-off's early checks on the placed tile and the top's netlist, and the reset check's bad-input case |
| `make tile-gds`, `make top-gds` | each level from synthesis to its GDS; `make tile-route-global` and the like stop at a stage |
| `make signoff` | both levels to GDS, sign-off on each level for both loads, then the project's checks and their bad-input cases; `make signoff-verdict` fails on any FAIL |
| `make handoff` | GDS, abstract, Liberty of each corner, netlist, SPEF and one SDC a mode under `build/NAME/handoff` |
| `make scan-check`, `make scan-shift`, `make reset-check`, `make flat-timing`, `make clock-report` | the project's own checks, each with a `-test` target that shows it failing on a bad input |
| `make model` | the Murphi models (outside CI) |
| `make lanes16` | the tile bench at 16 lanes |

`build/` is scratch space; every result is rebuilt from committed files.
