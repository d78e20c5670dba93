# Erzurum-EVD

Erzurum-EVD is the angle coprocessor of a 24 GHz traffic-radar SoC. It takes a
16 x 16 complex Hermitian covariance matrix over a 64-bit valid/ready port,
reduces it to tridiagonal form with Householder reflectors, diagonalizes it
with implicit-shift QR, and returns the eigenvalues in descending order, the
eigenvectors and the model order (minimum description length) on a second
64-bit port. It runs on an 80 MHz main clock (100 MHz from release 4.0) in sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, is configured over the chip's
25 MHz register ring, and carries the Doppler FFT's 128-bit sample bus across
the die through two register stages.

![Layout of release 4.0](doc/layout_4_0.png)

## Status

Release 4.0 is commit c9e4a97. It is the 100 MHz speed grade: release 3.0's function, bit for
bit and cycle for cycle at the ports, closed at a 10.0 ns `clk` period at
ss_100C_1v60 with OCV and the 0.4 ns uncertainty, in release 1.0's outline,
pins and abstract (`views/4.0`). Its one RTL change releases the main reset
in each of 14 regions from a third-stage flop of its own
(`eco/fast.patch`). `make fast-gds` builds it in `build/fast`. Releases 1.0
to 3.0 stay as released and still build from this checkout, each equal to
its digests in `releases/`: release 3.0 is commit f7667d4, release 2.0
c28ce47, release 1.3 04ef9fd, release 1.2 1f08c07, release 1.1 889d3d8 and
release 1.0 eb18d58. The commits after c9e4a97 add documents, digests and
run records, and two fixes of the project's own checks that signoff-14 ran
before they landed (below).

**Release 4.0 passes the sign-off command, and `make signoff` at c9e4a97
exits 2 on the project's own rows.** A clean `make signoff` of c9e4a97
(signoff-14, `runs/signoff-14.rst`) in a fresh clone with an empty build
folder built the seven layouts, found releases 1.0 to 3.0 equal to their
digests (12 of 12 files), and gave `SIGNOFF PASS evd-fast: 30 passed` on
`signoff/evd-fast.toml`, goals included, in 7,351 s (2 h 3 min) on 15 cores. Its own
rows: the RC correlation of nets stays open (53.5% of 12,028 against 90%),
and two checks failed on their own set-up and were fixed after the run: the
floorplan check held release 4.0's synthesis to release 1.0's starting
utilization of 46% (it fills 46.52% of the same core; fixed in f9bdbbf,
which gives release 4.0 its own 46.5%), and the power breakdown's
faulty-input script read its clean copy at 12.5 ns (fixed in 33f7b87, which
takes the run's own period). Both passed when run again on signoff-14's
build (117 items; 7 of 7 cases). The stage margins pass without a miss.

| Target | Required | Release 4.0 (signoff-14) | Release 3.0 (signoff-13) | Release 1.3 (signoff-9) |
|---|---|---|---|---|
| `clk` period | 10.0 ns for 4.0 | 10.0 ns | 12.5 ns | 12.5 ns |
| Setup, `func`, ss_100C_1v60 | 0 ns or more | +0.392 ns | +0.190 ns | +0.559 ns |
| Hold, `func`, ff_n40C_1v95 | 0 ns or more | +0.070 ns | +0.062 ns | +0.098 ns |
| Stage margins from placement, tree, global route | within 0.25, 0.30, 0.05 ns | +0.128, +0.225, -0.068 ns; a post-route sizing step ran (+0.176 to +0.399 ns, 30 cells resized, 6 added, 1,509 nets rerouted) | **+0.348 (miss), +0.137, -0.009 ns** | +0.057, +0.067, -0.022 ns |
| Cycles a matrix, rotation interval, capped cycles | at most 12,000, 10, 12,000 | 8,737, 8, 10,818 | 8,737, 8, 10,818 | 8,737, 8, 10,818 |
| Die | release 1.0's outline | 4,723,388 um2, abstract equal to release 1.0's pin for pin | 4,723,388 um2 | 4,723,388 um2 |
| DRC, LVS, antennas, routing, IR drop | clean, at most 3% | passed (sign-off command), IR drop 0.35% | passed | passed |
| Nets over 100 um within 10%, pre-route | 90% | **53.5% of 12,028, open** (estimate on the final netlist) | **55.0% of 11,457, open** (rc-3; 58.4% in signoff-13 on another netlist) | **57.8%, open** |
| 100 worst setup paths within 5%, pre-route | all | 100 of 100 | 100 of 100 (rc-3; 50 in signoff-13 on another netlist) | 100 |
| Global route | no overflow | **1,580 tracks, open** (run fast-2, layout C) | **1,676 tracks on 1,441 edges, open** | **630, open** |
| Equivalence | final netlist equal to patched RTL | proved (`make fast-prove`, EQUIVALENT), equiv and rtl passed | proved | proved |
| Transactions against release 3.0 | every run equal | 12 of 12, every offset 0; fails on a flipped result bit (12 of 12) | - | - |
| Power at tt_025C_1v80, workload (no goal for 4.0) | reported | 137.06 mW at 100 MHz, macros 85.09 mW | 123.92 mW at 80 MHz | 150.2 mW at 80 MHz |
| Mean `clk` latency, ss_100C_1v60 (no bound for 4.0) | reported | 3.393 ns | 3.408 ns | 3.465 ns |
| CI on a clean clone | about 20 minutes | 13 min 31 s at 15 cores, passed (33f7b87, empty HOME); 30 min 39 s at 8 cores (b4ab950, fast-check-floorplan failed then, fixed in f9bdbbf) | 28 min 54 s at 8 cores | 9 min 0 s |

Figures of release 4.0 come from signoff-14 (`runs/signoff-14.rst`) unless
a row names another run. The power breakdown by unit and kind is in
`runs/signoff-14/` beside release 3.0's in `runs/signoff-13/`, and the
integration notes (Release 4.0) give the clocks, port timing and power. Run
fast-1 (`runs/fast-1.rst`) measured release 3.0's RTL at 10 ns on release
1.0's floorplan and chose the changes: every stage met 10 ns once placed and
repaired, so no register moved and no pipeline stage was added. Run fast-2
chose the repair margin of 0.5 ns after the tree and after global route.

Open items of release 4.0: the RC correlation of nets, the global-route
overflow (1,580 tracks, its cause not analysed), and CI at 8 cores over 20
minutes. Release 3.0's rows are corrected by rc-3 (design review R3-2): its
path figure was a fault of the measurement. Open items of the older
releases are as release 3.0 left them; the `tool:` row `metal_li1_held` was
tried again with sign-off 1.6d and stays open. `make signoff-all` was not
run.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the lock, design and testbench of releases 1.1 and 1.3 on their patched copies, the QR core's bounds test and its faulty cores, the stall search's self-test on a faulty model, every unit test, the flow of release 1.0 through placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs, release 2.0's flow through placement with its floorplan check, six faulty cases and early sign-off run, release 3.0's flow through placement with its floorplan check, faulty cases and early sign-off run, and its SRAM wrapper's unit test with its faulty wrappers, and release 4.0's flow through placement with its floorplan check, faulty cases and early sign-off run, and the wrapper test on its RTL. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
| `make bench` | The top-level testbench of release 1.0, nine runs |
| `make unit` | Every unit testbench under `tb/unit/` |
| `make checks`, `make check-cases` | The project's own checks (four-state reset, scan shift, feed-through) and their faulty inputs |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The layout stages of release 1.0, each rebuilt when the contents of its inputs change |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-repair`, `make eco-final`, `make eco-gds` | The functional ECO of release 1.1, step by step, in `build/eco` |
| `make eco-bench`, `make eco-frozen-bench`, `make eco-checks`, `make eco-prove` | The patched testbench through the sign-off command, the release 1.0 testbench on the patched RTL, the project's checks on the ECO netlist, and its equivalence proof against the patched RTL |
| `make spares-tune`, `make spares-insert`, `make spares-repair`, `make spares-final`, `make spares-gds` | Release 1.2, step by step, in `build/spares`: sizing of release 1.1's cells for setup margin, the spare cells, the ECO stage, fill and GDS |
| `make spares-checks`, `make spares-prove`, `make bounds`, `make bounds-case` | The project's checks on release 1.2's netlist with its spare-flop case, its equivalence proof against release 1.1's patched RTL, and the QR core's chase-cap and rotation-limit test with its faulty cores |
| `make metal-source`, `make metal-synth`, `make metal-edit`, `make metal-check`, `make metal-final`, `make metal-gds` | Release 1.3, step by step, in `build/metal`: its patched copy and synthesis, the spares joined into the nets and the touched nets routed on met1 to met4, the check of the changed database, fill and GDS |
| `make metal-bench`, `make metal-frozen-bench`, `make metal-checks`, `make metal-prove`, `make metal-layers`, `make metal-layers-case` | Release 1.3's patched testbench through the sign-off command, the release 1.0 testbench on its RTL, the project's checks on its netlist, its equivalence proof, and the comparison of its GDS with release 1.2's on every layer that must not change, with its faulty input |
| `make compact-synth`, `make compact-floorplan`, `make compact-place`, `make compact-cts`, `make compact-grt`, `make compact-route`, `make compact-tune`, `make compact-spares`, `make compact-repair`, `make compact-final`, `make compact-gds` | Release 2.0, step by step, in `build/compact`: synthesis of release 1.3's patched copy, the stages of the compact outline to global route, detailed route, sizing for setup margin, spares, the repair stage, fill and GDS |
| `make compact-check-floorplan`, `make compact-check-floorplan-case`, `make compact-early`, `make compact-checks`, `make compact-prove`, `make compact-bench` | Release 2.0's floorplan check and its six faulty cases, its early sign-off run, the project's checks on its netlist, its equivalence proof against release 1.3's patched RTL, and the patched testbench on its configuration |
| `make compact-congestion RUN=NAME`, `make compact-place-picture RUN=NAME`, `make compact-feeds`, `make compact-pin-tables`, `make compact-picture` | Release 2.0's congestion map and placement picture for a run record, the supply-feed table of its sign-off configuration, its pin tables and its layout picture; `COMPACT_BUILD=DIR` and settings on the command line build a trial in a folder of its own |
| `make low-power-source`, `make low-power-synth`, `make low-power-floorplan`, `make low-power-place`, `make low-power-cts`, `make low-power-grt`, `make low-power-route`, `make low-power-tune`, `make low-power-spares`, `make low-power-repair`, `make low-power-final`, `make low-power-gds` | Release 3.0, step by step, in `build/low_power`: its patched copy (release 1.3's two patches and `eco/low_power.patch`) and synthesis, release 1.0's outline and pins with its own clock-tree hooks and settings, sizing for setup margin, spares, the repair stage, fill and GDS |
| `make low-power-wrapper`, `make low-power-traces`, `make low-power-abstract`, `make low-power-power`, each with its `-case` | Release 3.0's own checks and their faulty inputs: the SRAM wrapper's unit test, the port-trace comparison with release 1.3 on every run of the testbench, the abstract against release 1.0's pin for pin, and the power breakdown by unit and kind (`POWER_RUN=DIR` for another sign-off run) |
| `make low-power-check-floorplan`, `make low-power-check-floorplan-case`, `make low-power-early`, `make low-power-checks`, `make low-power-prove`, `make low-power-bench`, `make low-power-congestion RUN=NAME`, `make low-power-picture` | Release 3.0's floorplan check and its faulty cases, its early sign-off run, the project's checks on its netlist, its equivalence proof against its own patched RTL, the patched testbench on its configuration, its congestion map and its layout picture |
| `make fast-source`, `make fast-synth`, `make fast-floorplan`, `make fast-place`, `make fast-cts`, `make fast-grt`, `make fast-route`, `make fast-tune`, `make fast-spares`, `make fast-repair`, `make fast-final`, `make fast-gds` | Release 4.0, step by step, in `build/fast`: its patched copy (release 3.0's three patches and `eco/fast.patch`) with its design file at 10.0 ns, synthesis to `constraints/fast`, release 1.0's outline and pins with release 3.0's tree hooks and a repair margin of 0.5 ns after the tree and global route, sizing for setup margin, spares, the repair stage, fill and GDS; `FAST_BUILD=DIR FAST_PATCH=` builds release 3.0's RTL at 10 ns as a trial |
| `make fast-stage-delays RUN=NAME`, `make fast-transactions`, `make fast-wrapper`, `make fast-abstract`, `make fast-power`, the last four with their `-case` | Release 4.0's stage delays of a placed database by unit, register group, memory read, port and reset recovery; its own checks and their faulty inputs: the transaction comparison with release 3.0 on every run of the testbench, the SRAM wrapper's test with resets in mid-burst, the abstract against release 1.0's pin for pin, and the power breakdown |
| `make fast-check-floorplan`, `make fast-check-floorplan-case`, `make fast-early`, `make fast-checks`, `make fast-prove`, `make fast-bench`, `make fast-views`, `make fast-views-commit`, `make fast-picture` | Release 4.0's floorplan check and its faulty cases, its early sign-off run, the project's checks on its netlist, its equivalence proof against its own patched RTL, the testbench on its configuration at 10 ns, its views and its layout picture |
| `make stall-search`, `make stall-search-case` | The search for QR stalls from the covariance port on the patched model, and its self-test on a faulty model |
| `make signoff` | Every release from a clean checkout to GDS, the check of releases 1.0 to 3.0's final DEF and GDS against `releases/` (and that check on a changed DEF), and the whole sign-off of release 4.0: its views, its sign-off configuration on 11 cores beside its own checks (views check, abstract, floorplan check, netlist checks, wrapper test, transaction comparison and equivalence proof, with their faulty inputs) on 4, its power breakdown, its RC correlation with the estimate on its final netlist and rc-1's diagnosis, and its stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-all` | Every release to GDS, then every release's sign-off in a stream of its own, two streams side by side, and the stage margins of each layout |
| `make release-digests`, `make release-digests-case`, `make release-digests-write RELEASE=V RELEASE_COMMIT=C` | The check of the older releases against their committed digests, the same check on a changed DEF, and the writing of a release's digests from its build |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, the `spares-` targets for release 1.2, the `metal-` targets for release 1.3, the `compact-` targets for release 2.0, and `make low-power-views`, `make low-power-views-check`, `make low-power-views-check-case` and `make low-power-views-commit` for release 3.0, and the `fast-` targets for release 4.0 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout; `RC_REROUTE=1` makes the estimate on the final layout's netlist, routed globally again in a copy |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture`, `make metal-picture`, `make compact-picture`, `make low-power-picture`, `make fast-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO, release 2.0's outline and floorplan, release 3.0's memory clocks, logic power and clock tree, release 4.0's reset release and repair margin, and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1, reset to 321 from release 1.3), resets (one cycle later in release 4.0) and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views, release 2.0's outline, pin tables and strap ends, and release 3.0's and release 4.0's clocks and power |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, a derivative's settings, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 to 4.0, the stall search and the model's accuracy |
| `doc/checks.rst` | The project's own checks, the release digests among them |
| `views/` | The committed abstract LEF, which releases 1.0 to 1.3 share, the timing models of release 1.0 at three corners, those of releases 1.1 to 1.3 in `views/1.1/`, `views/1.2/` and `views/1.3/`, release 2.0's own abstract and models in `views/2.0/`, release 3.0's in `views/3.0/` and release 4.0's in `views/4.0/`, whose abstracts have release 1.0's pins and obstructions |
| `eco/` | The patches of release 1.1, release 1.3, release 3.0 and release 4.0 (release 1.2 has none) |
| `releases/` | The digests of each release's final DEF and GDS, which `make signoff` checks for releases 1.0 to 3.0 |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
