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

![Layout of release 1.2, spare groups marked in red](doc/layout_1_2.png)

## Status

Release 1.2 is commit 1f08c07. It has release 1.1's function on a new
all-layer base, built from release 1.1's routed database: five gates that
release 1.1 added are resized for setup margin, and 64 groups of spare cells
stand in free sites for a later change in metal alone. Release 1.1 (commit
889d3d8) added the ring register ROTATION_LIMIT as a functional ECO on
release 1.0 (commit eb18d58). Every release still builds from this checkout:
`make gds` builds release 1.0 in `build/flow`, `make eco-gds` release 1.1 in
`build/eco`, and `make spares-gds` release 1.2 in `build/spares`. No release
is tagged. The commits after 1f08c07 add only the records and documents of
its run.

**The block is not signed off.** The requirements call the job done when the
block signs off and both correlation figures hold on that run. A clean `make
signoff` of commit 1f08c07 (run signoff-8, `runs/signoff-8.rst`) rebuilt the
three releases from the checkout, byte for byte as an earlier build of the
same scripts had them, and took 2 h 51 min on 15 cores. The sign-off command
gave `SIGNOFF PASS` on all three configurations: `signoff/evd.toml` (release
1.0), `signoff/evd-eco.toml` (release 1.1) and `signoff/evd-spares.toml`
(release 1.2), with 30, 31 and 31 checks passed, the later releases'
`[frozen]` tables and goals included. The project's own rows keep the block
from being signed off, and `make signoff` ends with an error on them: the RC
correlation of nets on every layout, the stage margins of release 1.1's
layout, and one run of the release 1.0 testbench on the patched RTL. They
stand in `signoff/pending` with the global-route overflow of route-7.

Every figure below comes from signoff-8, on the layout of release 1.2,
unless its row names another run. The RTL of record is commit 915df17 with
the patch `eco/rotation_limit.patch`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.559 ns, TNS 0 (release 1.1: +0.181, release 1.0: +0.568) | signoff-8 |
| Setup, `func`, tt_025C_1v80 and ff_n40C_1v95 | 0 ns or more | +3.716 and +4.513 ns | signoff-8 |
| Hold, `func`, ff_n40C_1v95, tt_025C_1v80 and ss_100C_1v60 | 0 ns or more | +0.097, +0.172 and +0.360 ns | signoff-8 |
| Setup and hold, `shift` at 20 MHz, ss / tt / ff | 0 ns or more | +5.874 / +8.843 / +10.090 ns setup, +0.360 / +0.172 / +0.097 ns hold | signoff-8 |
| Setup loss from placement, tree, global route to sign-off | within 0.25, 0.30 and 0.05 ns | +0.057, +0.067 and -0.022 ns on release 1.2 (release 1.1: **+0.435, +0.445, +0.356 ns, open**; release 1.0: +0.048, +0.058, -0.031) | signoff-8 |
| Sustained cycles a matrix (12,000 planned for two lanes) | at most 12,000 | 8,737 with one lane | signoff-8 |
| Every matrix bounded, ROTATION_LIMIT at 321 | at most 12,000 cycles | 11,999 at worst by the model and the measured hand-overs; 10,801 a matrix in a stream that all reach the limit | signoff-8 (`bench_capped_cycles_per_matrix`) |
| Chase cap and limits above 512 | within the model's worst case | reached by constructed inputs at limits of 321 to 65,535; QR cycles within the model's worst case at every limit, 13,070 at the chase cap | `make bounds` (17 entries), in CI |
| Matrices flagged at 321 | the cost of the bound | 0 of 500 radar covariance matrices, 8 of 400 slow-converging ones (2.0%), largest relative eigenvalue error 3.0e-3 | `model/limit_study.py` in the patched copy, seed 11 |
| Interval between rotations of one chase | at most 10 cycles | 8 (sweep gap 24) | signoff-8 |
| Placed cells | about 38,000, at most 76,000 | 73,378 with the spares (one lane, the fewest) | signoff-8 |
| Spare cells | 1 to 2% of the placed cells, across the logic | 896 in 64 groups of 14, 1.22%, 128 of them scan flops with reset | spares-1, signoff-8 |
| Outline, 2:1, 46% starting utilization | frozen at RTL freeze | 3,062.68 um by 1,542.24 um die (4,723,388 um2), 51.4% final utilization | signoff-8 |
| Release 1.2 against release 1.1: ports, pins, outline, placement, clock tree, met5 | unchanged but for the listed exceptions | passed: 898 cells added (896 spares, 2 slew buffers), 0 removed, 5 resized, 2 moved, 1,106 nets rerouted | signoff-8 (`frozen`) |
| Equivalence of the final netlist | equal to release 1.1's patched RTL | proved (`make spares-prove`), and sign-off's equiv and rtl passed | signoff-8 |
| Pin edges, macro rows and orientation, fences, routing layers | as specified | as specified | floorplan check in CI |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.39% (6.98 mV), with 150.2 mW on the workload | signoff-8 |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | signoff-8 |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | `make spares-checks`, signoff-8 |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,724 flops on nine chains, shift simulated through each; the 128 spare flops listed apart | `make spares-checks`, signoff-8 |
| Coverage and mutants | 90% of lines and branches; mutant bars | 99.19% and 98.28%; mutants 29 of 30, control 16 of 20 | signoff-8 |
| Pre-route wire capacitance of nets over 100 um | 90% within 10% | **57.8% of 11,389 nets (release 1.1: 57.9%, release 1.0: 58.7%), open** | signoff-8 |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | signoff-8 |
| Global route | no gcell edge over its adjusted capacity | **594 edges by 630 tracks in route-7, open**; the later releases reroute on route-7's guides | route-7 |
| `clk` latency, skew, port skew at ss_100C_1v60 | port skew within sign-off's bound | 3.465 ns, 0.297 ns, 0.157 ns; clock slew 135.4 ps at tt | signoff-8 |
| Hand-off views | abstract equal to release 1.0's, models near flat timing | equal; the models pass the views check | signoff-8 |
| Clean `make signoff`, three releases | about three hours | 2 h 51 min on 15 cores and 48 GB: 20 min to build the three layouts, then the sign-off streams two at a time | signoff-8 |
| CI on a clean clone | about 20 minutes | 7 min 52 s on 15 cores with an empty HOME, all 15 steps passed, the bounds test and its faulty cores included | `.ci/run` at commit 1f08c07 |

Open items:

* RC correlation of nets: 57.8% within 10% on release 1.2's layout, 57.9% on
  release 1.1's and 58.7% on route-7, against 90%. Values fitted to the
  routed lengths themselves bring only 72% of the nets of route-3 within 10%,
  because the coupling of a wire follows the local crowding around it, which
  one value per layer cannot follow. Four attempts reached 62.3% at best
  (`runs/rc-1.rst`).
* Stage margins of release 1.1's layout: it loses 0.36 to 0.45 ns against
  route-7's stages, in the copied cone of the deflation search. Release 1.2
  resizes that cone and stays within every margin, and release 1.1's layout
  is kept as it was released.
* Global route: 594 gcell edges over their adjusted capacity in route-7, none
  short of tracks, and detailed route is clean. The placer's seed alone moves
  the count from 482 to 2,208 (`runs/route-4.rst`, `runs/route-5.rst`).
* The release 1.0 testbench's `ring` run fails on the patched RTL, because
  it reads 0x04 as an unused address. The patched testbench probes 0x05, and
  the other eight runs pass unchanged (design review RR-3).
* The QR core never diagonalizes some tridiagonal inputs within range: the
  last coupling settles above the deflation threshold. The rotation limit or
  the chase cap stops such a matrix and the result header flags it. Whether
  the Householder phase can produce such an input is not known (design
  review RS-2).
* No lane count reaches the planned 38,000 cells. One lane synthesizes to
  about 60,500 cells, and the specification's Implementation size gives the
  corrected size and each unit's share.
* Paths and figures that touch the SRAMs rest on their typical-only timing
  view and are estimates.

Closed in this release: the spare cells with their plan, ties, checks and
picture; the setup margin of release 1.1's change, and the stage margins on
release 1.2's layout; the chase cap and rotation limits above 512, reached by
test; the sign-off of three releases in streams side by side.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the ECO's lock, design and testbench on its patched copy, the QR core's bounds test and its faulty cores, every unit test, and the flow through global placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
| `make bench` | The top-level testbench of release 1.0, nine runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks`, `make check-cases` | The project's own checks (four-state reset, scan shift, feed-through) and their faulty inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The layout stages of release 1.0, each rebuilt when the contents of its inputs change |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-repair`, `make eco-final`, `make eco-gds` | The functional ECO of release 1.1, step by step, in `build/eco` |
| `make eco-bench`, `make eco-frozen-bench`, `make eco-checks`, `make eco-prove` | The patched testbench through the sign-off command, the release 1.0 testbench on the patched RTL, the project's checks on the ECO netlist, and its equivalence proof against the patched RTL |
| `make spares-tune`, `make spares-insert`, `make spares-repair`, `make spares-final`, `make spares-gds` | Release 1.2, step by step, in `build/spares`: sizing of release 1.1's cells for setup margin, the spare cells, the ECO stage, fill and GDS |
| `make spares-checks`, `make spares-prove`, `make bounds`, `make bounds-case` | The project's checks on release 1.2's netlist with its spare-flop case, its equivalence proof against release 1.1's patched RTL, and the QR core's chase-cap and rotation-limit test with its faulty cores |
| `make signoff` | The three releases from a clean checkout to GDS, then for each release, in a stream of its own and two streams side by side, the own checks on its final netlist, its views and their checks, its proofs, its sign-off configuration and its RC correlation, and at the end the stage margins of each layout (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, and the `spares-` targets for release 1.2 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1), resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 and 1.2 and the model's accuracy |
| `doc/checks.rst` | The project's own checks |
| `views/` | The committed abstract LEF, which every release shares, the timing models of release 1.0 at three corners, and those of releases 1.1 and 1.2 in `views/1.1/` and `views/1.2/` |
| `eco/` | The patch of the functional ECO of release 1.1 (release 1.2 has none) |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
