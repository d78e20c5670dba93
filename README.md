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

![Layout](doc/layout_1_1.png)

## Status

Release 1.1 is commit 889d3d8. It adds the ring register ROTATION_LIMIT
(address 0x04, reset 512), which bounds the QR phase of every matrix. Written
to 321, it bounds every matrix to 12,000 cycles with one lane. The register
was taken as a functional ECO on the routed database of release 1.0: the
frozen RTL, testbench and layout scripts are unchanged, `make` still rebuilds
release 1.0 in `build/flow`, and the ECO patch in `eco/` builds release 1.1
in `build/eco`. Release 1.0 is commit eb18d58. No release is tagged. The
commits after 889d3d8 add only the records and documents of its release run.

**The block is not signed off.** The requirements call the job done when the
block signs off and both correlation figures hold on that run. A clean
`make signoff` of commit 889d3d8 (run signoff-7, `runs/signoff-7.rst`)
rebuilt release 1.0 and the ECO of release 1.1 from the checkout.
The sign-off command gave `SIGNOFF PASS` on both configurations:
`signoff/evd.toml` (release 1.0) with 30 checks passed, and
`signoff/evd-eco.toml` (release 1.1) with 31 passed, its `[frozen]` table
and its own goal included. The project's own rows keep the block from being
signed off, and `make signoff` ends with an error on them: the RC correlation
of nets on both layouts, the stage margins of the ECO layout, and one run of
the release 1.0 testbench on the patched RTL. They stand in `signoff/pending`
with the global-route overflow of route-7. `signoff run --release` of the
ECO configuration on the same clone gave `SIGNOFF PASS` with 32 checks, the
record included (`runs/release-2.rst`), because it judges only its own checks.

Every figure below comes from signoff-7, on the ECO layout of release 1.1,
unless its row names another run. The RTL of record is commit 915df17 with
the patch `eco/rotation_limit.patch`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.181 ns, TNS 0 (release 1.0: +0.568) | signoff-7 |
| Hold, `func`, ff_n40C_1v95, tt_025C_1v80 and ss_100C_1v60 | 0 ns or more | +0.097, +0.171 and +0.358 ns | signoff-7 |
| Setup and hold, `shift` at 20 MHz, ss / tt / ff | 0 ns or more | +5.875 / +8.843 / +10.090 ns setup, +0.358 / +0.171 / +0.097 ns hold | signoff-7 |
| Sustained cycles a matrix (12,000 planned for two lanes) | at most 12,000 | 8,737 with one lane | signoff-7 |
| Every matrix bounded, ROTATION_LIMIT at 321 | at most 12,000 cycles | 11,999 at worst by the model and the measured hand-overs; 10,801 a matrix in a stream that all reach the limit | signoff-7 (`bench_capped_cycles_per_matrix`) |
| Matrices flagged at 321 | the cost of the bound | 0 of 500 radar covariance matrices, 8 of 400 slow-converging ones (2.0%), largest relative eigenvalue error 3.0e-3 | `model/limit_study.py` in the patched copy, seed 11 |
| Interval between rotations of one chase | at most 10 cycles | 8 (sweep gap 24) | signoff-7 |
| Placed cells | about 38,000, at most 76,000 | 72,480 (one lane, the fewest) | signoff-7 |
| Outline, 2:1, 46% starting utilization | frozen at RTL freeze | 3,062.68 um by 1,542.24 um die (4,723,388 um2), 51.2% final utilization | signoff-7 |
| ECO against the frozen layout: ports, pins, outline, placement, clock tree, met5 | unchanged but for the listed exceptions | passed: 541 cells added, 244 removed, 2 resized, 0 moved, 1,745 nets rerouted | signoff-7 (`frozen`) |
| Equivalence of the ECO's final netlist | equal to the patched RTL | proved (`make eco-prove`), and sign-off's equiv and rtl checks passed | signoff-7 |
| Pin edges, macro rows and orientation, fences, routing layers | as specified | as specified | floorplan check in CI |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.39% (6.98 mV), with 150.2 mW on the workload | signoff-7 |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | signoff-7 |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | `make eco-checks`, signoff-7 |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,724 flops on nine chains, shift simulated through each | `make eco-checks`, signoff-7 |
| Coverage and mutants | 90% of lines and branches; mutant bars | 99.19% and 98.28%; mutants 29 of 30, control 16 of 20 | signoff-7 |
| Pre-route wire capacitance of nets over 100 um | 90% within 10% | **57.9% of 11,387 nets (release 1.0: 58.7%), open** | signoff-7 |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | signoff-7 |
| Setup loss from placement, tree, global route to sign-off | within each stage's margin | **+0.435, +0.445, +0.356 ns against 0.25, 0.30, 0.05 ns on the ECO layout, open** (release 1.0: +0.048, +0.058, -0.031) | signoff-7 |
| Global route | no gcell edge over its adjusted capacity | **594 edges by 630 tracks in route-7, open**; the ECO reroutes on route-7's guides | route-7 |
| `clk` latency, skew, port skew at ss_100C_1v60 | port skew within sign-off's bound | 3.464 ns, 0.296 ns, 0.157 ns; clock slew 135.4 ps at tt | signoff-7 |
| Hand-off views | abstract equal to release 1.0's, models near flat timing | equal; the models pass the views check | signoff-7 |
| CI on a clean clone | about 20 minutes | 4 min 33 s on 15 cores with an empty HOME, every step passed, the ECO testbench included | `.ci/run` at commit 889d3d8 |

Open items:

* RC correlation of nets: 57.9% within 10% on the ECO layout and 58.7% on
  route-7, against 90%. Values fitted to the routed lengths themselves bring
  only 72% of the nets of route-3 within 10%, because the coupling of a wire
  follows the local crowding around it, which one value per layer cannot
  follow. Four attempts reached 62.3% at best (`runs/rc-1.rst`).
* Stage margins of the ECO layout: its worst path runs through the copied
  cone of the QR core's deflation search, which no placement or clock-tree
  stage timed, so it loses 0.36 to 0.45 ns against route-7's stages. The ECO
  stage repairs violations only, and release 1.0 stays within every margin
  (`runs/signoff-7.rst`).
* Global route: 594 gcell edges over their adjusted capacity in route-7, none
  short of tracks, and detailed route is clean. The placer's seed alone moves
  the count from 482 to 2,208 (`runs/route-4.rst`, `runs/route-5.rst`).
* The release 1.0 testbench's `ring` run fails on the patched RTL, because
  it reads 0x04 as an unused address. The patched testbench probes 0x05, and
  the other eight runs pass unchanged (design review RR-3).
* No matrix found needs more than 512 rotations, so the limits above 512 and
  the 96-chase cap are not exercised, and the bound of 11,999 cycles rests on
  the model's worst case and the measured hand-overs.
* No lane count reaches the planned 38,000 cells. One lane synthesizes to
  about 60,500 cells, and the specification's Implementation size gives the
  corrected size and each unit's share.
* Paths and figures that touch the SRAMs rest on their typical-only timing
  view and are estimates.

Closed in this release: the rotation limit with its interface, model,
testbench runs and integration figures; the first functional ECO with its
sign-off configuration, `[frozen]` table, goal and views; release naming by
commit alone; the per-layer resistances for the next blocks, correlated net by
net with extraction (`runs/rc-2.rst`).

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the ECO's lock, design and testbench on its patched copy, every unit test, and the flow through global placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
| `make bench` | The top-level testbench of release 1.0, nine runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks`, `make check-cases` | The project's own checks (four-state reset, scan shift, feed-through) and their faulty inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The layout stages of release 1.0, each rebuilt when the contents of its inputs change |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-repair`, `make eco-final`, `make eco-gds` | The functional ECO of release 1.1, step by step, in `build/eco` |
| `make eco-bench`, `make eco-frozen-bench`, `make eco-checks`, `make eco-prove` | The patched testbench through the sign-off command, the release 1.0 testbench on the patched RTL, the project's checks on the ECO netlist, and its equivalence proof against the patched RTL |
| `make signoff` | Both releases from a clean checkout to GDS, the own checks on both final netlists, the views and their checks, both sign-off configurations, and the RC correlation and stage margins of each layout (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1), resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of release 1.1 and the model's accuracy |
| `doc/checks.rst` | The project's own checks |
| `views/` | The committed abstract LEF, which both releases share, the timing models of release 1.0 at three corners, and those of release 1.1 in `views/1.1/` |
| `eco/` | The patch of the functional ECO of release 1.1 |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
