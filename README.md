# lakeshore-gse

lakeshore-gse is the graph search engine of one search cluster in a vector search accelerator.
Eight identical tiles (`gse_tile`) expand walk steps, fetch neighbour vectors from the bank array
and compute squared L2 distances against the query; the top (`lakeshore_gse`) joins them with a
message crossbar, a home queue of the 32 best candidates, the bank-array port pipelines, the query
sequencer and a register ring. The target is ASAP7 at 1.2 GHz.

![The placed top: eight tiles (grey) in two rows facing the spine, the crossbar (orange) at the spine centre with the home queue (red) west of it, the bank slices (blue) in the south strip, the query register (green) at its centre, and the controller port and ring node (purple) at the west end](runs/top-placed.png)

The design is not signed off. This milestone takes both levels towards GDS. The tile is routed
with no violation, mended by threshold swaps on its routed wires, streamed to GDS and through whole
sign-off runs with both loads, whose verdicts are open on slack (-3.0 and -1.0 ps) and slew only.
The top's link FIFOs now load by enable instead of behind clock gates, its spine is taller and its
channels wider, and it runs from synthesis through its tree and global route (364 of overflow) to
detailed routing; see Open for how far that run got. RTL is frozen at commit 5007c6d.

## Targets and measured figures

Figures are from the runs named in the table, each recorded under `runs/`. The tile's come from
the scripts of commit 02a376e, the top's from commit 1145ea0 with those tile views.

| target | limit | measured | from |
|---|---|---|---|
| tile throughput | at most 4 cycles a distance | 4.0 | tile bench `workload` (sign-off bench check) |
| cluster throughput | at least 2,000 distances per 1,000 cycles | 2,000.0 once the home list is full | top bench `workload` |
| tile-to-tile latency | at most 6 cycles | 5 on all 64 pairs | `make latency` |
| tile setup and hold, every mode, SS and FF, routed | no negative slack | setup -3.0 ps at SS in func and capture (2 endpoints, input `adj_req_ready`), hold -1.0 ps at FF in shift (`msg_in_data[40]`); func hold met | tile sign-off runs after the threshold swaps, runs/2026-12-20-tile-threshold-swaps.rst |
| tile slew | 320 ps | 202 pins over at SS, worst 408 ps | the same runs |
| tile routing, LVS trace and DRC | no violation | router 0; LVS trace passes; DRC 0 outside the 13 rules that stock blocks break (21,465 markers there, 36 of 120 windows) | the same runs, runs/2026-12-20-tile-routed.rst |
| tile static IR drop, both loads | 0.4% | 0.21% (1.49 mV) with the functional load, 0.05% (0.32 mV) with the shift load | tile sign-off runs (`-D load=func`, `-D load=shift`) after the threshold swaps |
| tile power | for the drop figures | 18.4 mW at TT with the functional load, 5.8 mW with the shift load | the same runs |
| tile clocks, routed | for the record | core_clk skew 61 ps at SS and 44 ps at FF (mean insertion 310 and 178 ps), ring_clk 11 and 8 ps, scan_clk in shift mode 220 and 131 ps; utilisation 64.1% | `scripts/clock_report.sh` with `LEVELS` naming the tile alone and the sign-off run's SPEF; the flat figures were not measured and fail |
| top after its tree, SS and FF | no negative slack | setup -135.8 ps (`bank_vec_ready` behind a chain of load buffers), hold -80.0 ps at SS and -74.8 ps at FF (controller inputs into the query FIFO, clocked late at the west end); shift-mode hold +3.2 ps after 5,813 hold buffers | `make build/lakeshore_gse/route_detail.odb`, runs/2026-12-21-top-spine.rst |
| top global route | no overflow | 364 after ten congestion iterations (M6 246, M4 78, M2 19), setup -742.3 ps on its parasitics (the shift-mode hold buffers on the controller inputs), not repaired | the same run |
| SLVT share | at most 28% per level and cluster | tile 0.28% (final), top 2.00% (global route), cluster 0.60% | `openroad -python -exit scripts/slvt_share.py` on the tile's final and the top's global-route database of runs/2026-12-21-top-spine.rst |
| scan | 8 chains a partition, within 2%, lockup latches | tile 981 to 982 flops (0.1%), 6 lockup latches, every chain shifts with 0 wrong bits on the routed netlist; top 1,180 to 1,181 flops (0.08%), chain check passes and every chain shifts with 0 wrong bits on the global-route database, functional inputs at random at both levels | `make scan-check-tile scan-shift-tile` on the tile's final database; `make scan-check-top scan-shift-top SCAN_TOP_DB=...` on the top's global-route database of runs/2026-12-21-top-spine.rst |
| bench mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 at both levels; other draws (`--seed 1`, `--seed 2`) tile 29 and 30 of 30, top 30 and 30 of 30 | sign-off mutants check on the benches of commit 86f1b1e, runs/2026-12-20-bench-mutant-draws.rst |
| bench coverage | 90% lines and branches | tile 100% and 100%; top 100% and 100% (two exclusions with reasons) | sign-off coverage check on the benches of commit 86f1b1e |
| cells, tile | planned 28,000, corrected to 37,000 | 36,822 synthesised, 41,490 placed with the tree, scan and repair | runs/2026-12-20-tile-first-synthesis.rst, tile sign-off run |
| cells, top's own | planned 20,000, corrected to 53,000 | 52,467 synthesised (45,848 before the link FIFOs lost their clock gates) | runs/2026-12-21-top-spine.rst |
| tile die and core | | die 141.264 x 72.36 um, core 139.104 x 70.2 um | tile sign-off run |
| top die and core | | die 627.264 x 238.140 um, core 625.104 x 235.980 um | the top's floorplan stage, runs/2026-12-21-top-spine.rst |

`LANES` is 32. Sixteen lanes would halve throughput and still miss the 28,000-cell estimate
(30,334 cells), so the planned sizes were corrected instead.

## Closed and open

Closed:

- Specification, interface and design review (R1 to R18) in `doc/`.
- RTL of both levels at full size, with clock gates, clock multiplexers and synchronisers behind
  wrappers and scan ports declared. The seed is registered in the query sequencer on its way to
  the crossbar (its clock-gated FIFO's enable missed by 234 ps after the top's tree).
- The Python reference model, and Murphi models of the message network and the home queue insert
  pipeline (`make model`, about 2.5 minutes).
- Self-checking benches of both levels (12 runs each, the shift workload runs among them), the
  16-lane tile check (`make lanes16`), the latency test, mutants and coverage in CI. The tile's
  ring-reset run also holds status reads to their specified age and reads status across a ring
  reset with two core resets; the top reads every ring node around short core resets and every
  tile's STATUS during a paused query load, and drives the crossbar's drop count to saturation.
- Constraints for `func`, `shift` and `capture` at both levels.
- The flow: synthesis, floorplan, placement, scan stitching by location and its reorder by clock
  arrival after the tree, `scan_en` buffering, clock trees, shift-mode hold repair, global route
  with repair (the top's own stage routes without it), detailed routing, threshold swaps on the
  routed wires, fill, final files, GDS and hand-off stages (`make handoff`). The tile's views come
  from its final database by default.
- The tile routed with no violation in 1 h 56 min on 11 threads (runs/2026-12-20-tile-routed.rst),
  then mended by threshold swaps on its extracted routed wires, which need no new routing (the
  routed ECO stage, in the chain to the final stage): setup -18.1 to -7.1 ps, hold at FF -1.6 to
  +0.4 ps (runs/2026-12-20-tile-threshold-swaps.rst). Sign-off with both loads on that database
  (runs/signoff.csv renewed, the shift load recorded for the first time): placement, grid,
  routing, LVS trace, DRC, equivalence, RTL comparison, gate-level simulation, power, drop,
  corners, parasitics, clocks, crossings and the SDC checks pass; both verdicts are OPEN on slack
  and slew only.
- The top's clock multiplexers no longer carry their selects' slews into the tree, its clock gates
  are low-Vt, the tiles' `scan_in` pins have delay chains sized from their hold slack, and the
  shift-mode branches are balanced (runs/2026-12-20-top-clock-multiplexers.rst).
- The top's global route read by cause (runs/2026-12-20-top-route-fixes.rst): the router halves
  M7 over the tiles (a transition layer over their M6 obstruction), repeaters and the query beats
  crowded the centre channel and jogged over tiles, and timing-driven placement pushed its
  buffers out of the fences. With M7 given back, repeaters lifted straight off the tiles, the
  beats dropped over the inner ends of tiles 1 and 2, lower fills in the strip and spine, and the
  placer's changes kept virtual, the overflow after ten congestion iterations fell from 9,404 to
  4,301.
- RTL freeze at commit 5007c6d. The last change: the top's link FIFOs (the crossbar's ingress and
  the controller port's FIFOs) load by enable instead of behind clock gates, because a gate's
  clock pin sat 170 to 250 ps up the tree from the registers that launch its enable, and the
  enables missed the gates' checks by 80 ps after the tree and 291 ps at global route
  (runs/2026-12-21-top-spine.rst). Later RTL changes need a reason from a report, a review or a
  failing test.
- The top's spine is 72 um and its channels 11.95 um, with the crossbar and the home queue in
  boxes of their own: the overflow after ten congestion iterations fell from 4,301 to 364
  (runs/2026-12-21-top-spine.rst). The drop analysis' feed points are written from the
  floorplan's M9 straps (`make bump-sources`); the hand-written list was 1.62 um off the last die.
- The top's scan shift simulation builds again and passes through all eight chains on this
  session's global-route netlist; the functional inputs of both levels now change at random on
  every shift edge, and a flop whose scan enable is held low is rejected at both levels.
- Project checks, each seen to fail on a bad input: scan chains (`make scan-check`), scan shift
  simulation through every chain (`make scan-shift`), four-state reset (`make reset-check`), flat
  timing of the cluster (`make flat-timing`), clock insertion and skew (`make clock-report`),
  SLVT share, latency and the floorplan rules.

Open:

- Tile: setup -3.0 ps at SS (two endpoints behind the input `adj_req_ready`, whose cells are all
  SL already), hold -1.0 ps at FF in shift mode (`msg_in_data[40]`, not in the ECO session, which
  reads the functional constraints), and 202 pins over the slew limit (worst 408 ps, on eight
  placement buffers' nets of 27 to 55 loads). All three need new routing. A scratch routed ECO with
  buffers (8 for slew, setup and hold repair, 603 nets rerouted) stopped in its detailed route
  after 27 minutes on 3 threads with DRT-1231 (a pin without access point, on a net it had not
  touched), and its track assignment covered every wire of the tile: a routed ECO of the tile is
  in effect a new detailed route, about 2 hours on 11 threads.
- Top: detailed routing not finished. From this session's global route (364 of overflow) the
  router took 33,090, 7,601, 6,369, 601, then 456 down to 262 violations in 15 passes
  (2 h 46 min on 13 threads; shorts, mostly on M6, M4 and M5) and was stopped at this landing,
  so there is no top GDS, sign-off run, drop figure, flat timing on final netlists or clock
  report on routed wires (runs/2026-12-21-top-spine.rst). Its next run needs a cap on the
  router's passes, so that a database is saved to read the last violations from.
- Top timing (runs/2026-12-21-top-spine.rst): after the tree -135.8 ps setup (`bank_vec_ready`,
  whose register also selects 256 data multiplexers, behind a chain of twelve load buffers that
  the placement repair strung in series) and -80.0 ps hold at SS (the controller's inputs into the
  query FIFO, whose registers the tree clocks about 60 ps after the mean at the west end). The
  shift-mode hold repair put 5,813 hold buffers on the functional inputs for the same reason, which
  costs -742.3 ps of func setup at global route. Gated and ungated registers of one unit are up to
  150 ps apart with the derates (crossbar heads to output registers, home queue read-out). Next:
  balance each clock gate against its unit's ungated registers (a scratch trial took setup TNS
  from -71,729 to -58,824 ps), bring the west end's ungated registers to the mean, and split the
  port's gate off `vec_open_q`'s load tree.
- Both levels: the project scripts on final databases at the top (flat timing, clock report,
  scan shift, SLVT share) are not run.
- Mutants of other draws leave four survivors that no port can show, by the bench's reading of
  the RTL: the expander's unrequested count never reaches 2 (it holds at most two steps, one of
  them with its request sent), so bit 1 stuck at 0 changes nothing; the home list's
  `takes_key[20]` in the write term is high only when entry 19 is already valid; dropping
  `!reset_acknowledge` from the configuration crossing's running flag starts the restore one ring
  cycle early, within the specified figures; and dropping `!adj_req_valid_q` from the expander's
  request load sends an adjacency request one cycle later, with no latency specified (the
  workload figures are unchanged).
- The top's core-reset status check is probabilistic: the stale snapshot it looks for appears
  only at some phases of the status handshake, which the ports do not show. A copy of that mutant
  placed in every ring node was caught at 8 of the 9 nodes, not at tile 7's.
- A mismatch found by reading the RTL, not settled: the ring-side copy of the status words resets
  to 0, while the interface gives STATUS a reset value of 1; a status read between a ring reset
  and the first snapshot would return 0. A short run with an idle tile read 1 at the first allowed
  read.
- A weakness found by the tile bench: after a ring reset of one or two cycles, the first status
  read that the ring master may issue returns the register's reset value, since the first
  snapshot lands up to 11 ring cycles after the release. The specification states this.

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
