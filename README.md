# Erzurum-EVD

Erzurum-EVD is the angle coprocessor of a 24 GHz traffic-radar SoC. It takes a
16 x 16 complex Hermitian covariance matrix over a 64-bit valid/ready port,
reduces it to tridiagonal form with Householder reflectors, diagonalizes it
with implicit-shift QR, and returns the eigenvalues in descending order, the
eigenvectors and the model order (minimum description length) on a second
64-bit port. It runs on an 80 MHz main clock in sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, is configured over the chip's
25 MHz register ring, and carries the Doppler FFT's 128-bit sample bus across
the die through two register stages.

![Layout](doc/layout.png)

## Status

Release 1.0 is commit eb18d58, tagged `v1.0`. The commits after it add only
the records and documents of its release runs.

**The block is not signed off.** The requirements call the job done when the
block signs off and both correlation figures hold on that run. A clean
`make signoff` of eb18d58 (run signoff-6, `runs/signoff-6.rst`) rebuilt the
layout of record, route-7, from the checkout, and the sign-off command gave
`SIGNOFF PASS`, with 30 checks passed and none failed on it. On that same layout the pre-route wire capacitance of
58.7% of the nets over 100 um lies within 10% of extraction, against 90%, so
`make signoff` ends with an error. Global route also leaves 594 gcell edges
over their adjusted capacity. Both items stand in `signoff/pending` with
their causes and best figures. `signoff run --release` on the same clone
gave `SIGNOFF PASS` with 31 checks, the record included (`runs/release-1.rst`),
because it judges only its own checks and not the project's two rows.

The RTL of record is commit 915df17. Every figure below comes from route-7
and signoff-6, built from commit eb18d58, unless its row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.568 ns, TNS 0 | signoff-6 |
| Hold, `func`, ff_n40C_1v95 and ss_100C_1v60 | 0 ns or more | +0.099 ns and +0.398 ns | signoff-6 |
| Setup and hold, `shift` at 20 MHz | 0 ns or more | +5.931 ns and +0.099 ns | signoff-6 |
| Sustained cycles a matrix (12,000 planned for two lanes) | at most 12,000 | 8,737 with one lane | signoff-6 |
| Interval between rotations of one chase | at most 10 cycles | 8 (sweep gap 24) | signoff-6 |
| Placed cells | about 38,000, at most 76,000 | 72,183 (one lane, the fewest) | signoff-6 |
| Outline, 2:1, 46% starting utilization | frozen at RTL freeze | 3,062.68 um by 1,542.24 um die (4,723,388 um2), 51.1% final utilization | signoff-6 |
| Pin edges, macro rows and orientation, fences, routing layers | as specified | as specified | floorplan check in CI |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.39% (6.98 mV), with 150.1 mW on the workload | signoff-6 |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | signoff-6 |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | `make checks`, signoff-6 |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,660 flops on nine chains, shift simulated | `make checks`, signoff-6 |
| Coverage and mutants | 90% of lines and branches; mutant bars | 98.96% and 98.08%; mutants 29 of 30, control 15 of 20 | signoff-6 |
| Pre-route wire capacitance of nets over 100 um | 90% within 10% | **58.7% of 11,350 nets, open** | signoff-6 |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | signoff-6 |
| Setup loss from placement, tree, global route to sign-off | within each stage's margin | +0.048, +0.058, -0.031 ns against 0.25, 0.30, 0.05 ns | signoff-6 |
| Global route | no gcell edge over its adjusted capacity | **594 edges by 630 tracks, open** | route-7 |
| `clk` latency, skew, port skew at ss_100C_1v60 | port skew within sign-off's bound | 3.451 ns, 0.290 ns, 0.153 ns (3.901, 0.343, 0.164 in signoff-4) | signoff-6 |
| Hand-off views against flat timing at the ports | within a few ps | at most 6.2 ps optimistic, 8.4 ps pessimistic | route-7 |
| ECO stage | changes nothing on the layout of record | nothing changed; clears a planted hold miss | route-7, eco-1 |
| CI on a clean clone, with coverage | about 20 minutes | 4 min 50 s on 15 cores, every step passed | `.ci/run` at commit 1a3660d |

Open items:

* RC correlation of nets: 58.7% within 10%, against 90%. Values fitted to
  the routed lengths themselves bring only 72% of the nets of route-3 within
  10%, because the coupling of a wire follows the local crowding around it,
  which one value per layer cannot follow. Four attempts reached 62.3% at best
  (`runs/rc-1.rst`).
* Global route: 594 gcell edges over their adjusted capacity, none short of
  tracks, and detailed route is clean. The placer's seed alone moves the count
  from 482 to 2,208, the clock tree doubles it, and no floorplan or placement
  change of route-4 lowered it on every seed (`runs/route-4.rst`,
  `runs/route-5.rst`).
* No lane count reaches the planned 38,000 cells. One lane synthesizes to
  60,474 cells, and the specification's Implementation size gives the corrected
  size and each unit's share.
* A rotation-capped matrix takes about 13,500 cycles with one lane, which is
  more than 12,000. The workload itself averages 8,737.
* Paths and figures that touch the SRAMs rest on their typical-only timing
  view and are estimates.

Closed in this release: the RTL reads every register file in range and the
equivalence proof no longer frees the reference's unknowns; the feed-through
stages stay in their fences; the clock tree is 0.45 ns shorter with less skew;
the ECO stage, the checked hand-off views, the integration notes and the flow
document for the next blocks; coverage, unit tests and every own check's
faulty input in CI.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, every unit test, and the flow through global placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
| `make bench` | The top-level testbench, nine runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks`, `make check-cases` | The project's own checks (four-state reset, scan shift, feed-through) and their faulty inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The layout stages, each rebuilt when the contents of its inputs change |
| `make signoff` | Everything from a clean checkout to GDS, the own checks on the final netlist, the views and their checks, the whole sign-off run, the RC correlation and the stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views, their checks and faulty inputs, and the refresh of the committed abstract and timing models |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables` | The size table of the specification and the pin tables of the integration notes |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers, resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, scan, power, keep-outs, views |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench and the model's accuracy |
| `doc/checks.rst` | The project's own checks |
| `views/` | The committed abstract LEF and the timing models at three corners |
| `eco/` | Where the patches of a functional ECO go |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
