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

The block signs off: a whole run of the sign-off command at commit edf65a1
ended in `SIGNOFF PASS` (run signoff-4, `runs/signoff-4.rst`). Its layout of
record was built from commit e5ef19c (runs route-3 and signoff-3), and a
clean `make signoff` rebuilt it with the same figures. Every figure below
comes from that layout unless its row names another run. The RTL is frozen
at commit 69f7bd2, so an RTL change now needs a reason from a report, a
review or a failing test.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.971 ns, TNS 0 | signoff-4 |
| Hold, ff_n40C_1v95 and ss_100C_1v60 | 0 ns or more | +0.101 ns and +0.473 ns | signoff-4 |
| Setup and hold, `shift` at 20 MHz | 0 ns or more | +5.413 ns, +0.101 ns | signoff-4 |
| Sustained cycles a matrix (12,000 planned for two lanes) | at most 12,000 | 8,737 with one lane | signoff-4, bench |
| Interval between rotations of one chase | at most 10 cycles | 8 (sweep gap 24) | signoff-4, bench |
| Placed cells | about 38,000, at most 76,000 | 75,968 (one lane, the fewest) | signoff-4 |
| Outline, 2:1, 46% starting utilization | frozen at RTL freeze | 3,042.44 um by 1,520.48 um core, 46.02% at the start, 51.2% in the final layout | signoff-4, floorplan check |
| Pin edges, macro rows and orientation, routing layers | as specified | as specified | floorplan check in CI |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.38% (6.85 mV) | signoff-4 |
| DRC, LVS, antennas, routing | clean | 0, 0, 0, 0 | signoff-4 |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | `make checks`, final netlist |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,660 flops on nine chains, shift simulated | `make checks`, final netlist |
| Coverage and mutants | 90% of lines and branches; mutant bars | 98.9% and 98.1%; mutants 29 of 30, control 16 of 20 | signoff-4 |
| Pre-route wire capacitance of nets over 100 um | 90% within 10% | **60.4%, open** | route-3 |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | route-3 |
| Setup loss from placement, tree, global route to sign-off | within each stage's margin | -0.225, -0.366, -0.001 ns against 0.25, 0.30, 0.05 ns | signoff-4 |

Open items:

* The per-layer capacitance fitted to extraction brings 60.4% of the nets
  within 10%, not 90%. A fit to the layout itself reaches only 60.8%, so the
  spread lies in each net's coupling to its neighbours. It stands in
  `signoff/pending`, and `make signoff` ends with an error on it after the
  sign-off run has passed.
* Global route leaves 561 gcell edges over their adjusted capacity, none
  short of tracks. Detailed route is clean.
* No lane count reaches the planned 38,000 cells: synthesis gave 66,781,
  81,899 and 94,610 cells for one, two and three lanes at commit 707b982, so
  the block has one lane.
* A rotation-capped matrix takes about 13,500 cycles with one lane, which is
  more than 12,000. The workload itself averages 8,737.
* Paths and figures that touch the SRAMs rest on their typical-only timing
  view and are estimates.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off,
and the tools that `tools/README.rst` lists with their versions and the step
each one runs. The PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, every unit test, and the flow through global placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
| `make bench` | The top-level testbench, nine runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks` | The project's own checks: four-state reset, scan shift, feed-through |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | The layout stages, each rebuilt when the contents of its inputs change |
| `make signoff` | Everything from a clean checkout to GDS, the own checks on the final netlist, the whole sign-off run, the RC correlation and the stage margins |
| `make place-modes` | Placed slack in both modes |
| `make rc-correlation RUN=NAME`, `make stage-margins RUN=NAME` | The RC correlation and the stage-margin check of a routed layout |
| `make views` | The hand-off views: GDS, abstract LEF, Liberty a corner, SPEF, netlists and SDC |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan |
| `doc/interface.rst` | Ports, streams, ring frames, registers and resets |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench and the model's accuracy |
| `doc/checks.rst` | The project's own checks |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
