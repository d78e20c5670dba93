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

![Layout of release 3.0](doc/layout_3_0.png)

## Status

Release 3.0 is commit f7667d4. It is the low-power version: release 1.3's
function with the 16 memory clock pins gated inside the SRAM wrapper (one
closing edge after every burst), in release 1.0's outline, pins and
abstract (`views/3.0`). `make low-power-gds` builds it in `build/low_power`.
Releases 1.0 to 2.0 stay as released and still build from this checkout,
each equal to its digests in `releases/`: release 2.0 is commit c28ce47,
release 1.3 04ef9fd, release 1.2 1f08c07, release 1.1 889d3d8 and release
1.0 eb18d58. The commits after f7667d4 add documents, digests and run
records only.

**The block is not signed off.** A clean `make signoff` of f7667d4
(signoff-13, `runs/signoff-13.rst`) built the six layouts, found releases
1.0 to 2.0 equal to their digests, and gave `SIGNOFF PASS evd-low-power: 30
passed` on `signoff/evd-low-power.toml`, goals `power_mw`, `macro_power_mw`,
die area and capped cycles included, in 1 h 44 min on 15 cores. The
project's own rows fail and `make signoff` exits 2: the RC correlation
(nets and, new in this release, paths) and release 3.0's placement stage
margin. Both stand in `signoff/pending`.

| Target | Required | Release 3.0 (signoff-13) | Release 2.0 (signoff-10) | Release 1.3 (signoff-9) |
|---|---|---|---|---|
| Power at tt_025C_1v80, workload, 80 MHz | at most 130 mW | 123.92 mW | 154.0 mW | 150.2 mW |
| Macro power, assumed 80 mW inside | at most 90 mW | 84.09 mW | - | 104.64 mW (power-1) |
| Setup, `func`, ss_100C_1v60 | 0 ns or more | +0.190 ns | +0.411 ns | +0.559 ns |
| Hold, `func`, ff_n40C_1v95 | 0 ns or more | +0.062 ns | +0.056 ns | +0.098 ns |
| Mean `clk` latency, ss_100C_1v60 | within 0.10 ns of release 1.3's | 3.408 ns (-0.057 ns) | 4.148 ns | 3.465 ns |
| Stage margins from placement, tree, global route | within 0.25, 0.30, 0.05 ns | **+0.348 (miss), +0.137, -0.009 ns; a post-route sizing step was run** | +0.191, +0.059, -0.123 ns | +0.057, +0.067, -0.022 ns |
| Capped cycles a matrix | at most 12,000 | 10,818 | 10,818 | 10,818 |
| Die | release 1.0's outline for 3.0 | 4,723,388 um2, abstract equal to release 1.0's | 3,637,644 um2 | 4,723,388 um2 |
| DRC, LVS, antennas, routing, IR drop | clean, at most 3% | passed (sign-off command) | passed | passed |
| Nets over 100 um within 10%, pre-route | 90% | **58.4% of 11,140, open** | **58.2%, open** | **57.8%, open** |
| 100 worst setup paths within 5%, pre-route | all | **50 of 100, open** | 100 | 100 |
| Global route | no overflow | **1,676 tracks on 1,441 edges, open** (layout 11 of low-power-1) | **7,985, open** | **630, open** |
| Equivalence | final netlist equal to patched RTL | proved (`make low-power-prove`), equiv and rtl passed | proved | proved |
| Port traces against release 1.3 | every run equal | 12 of 12; fails on a delayed output | - | - |
| CI on a clean clone | about 20 minutes | 28 min 54 s at 584a276, 8 cores, empty HOME, passed | 8 min 42 s | 9 min 0 s |

Figures of release 3.0 come from signoff-13 unless a row names another run;
the power breakdown by unit and kind is in `runs/signoff-13/` beside release
1.3's in `runs/power-1.rst`. The clock-tree latency changes for `ring_clk`
(1.710 ns at ss against 2.758 ns in release 1.3, in an earlier partial run
of the same layout; see the integration notes).

Open items of release 3.0: the RC correlation of nets and paths (the
post-route sizing step changes 9,958 nets after the global route the
estimate reads), the placement stage margin (0.348 ns lost), the global-route
overflow. Open items of the older releases are as release 2.0 left them,
with the `tool:` row `metal_li1_held` not tried again in this release.
`make signoff-all` was not run. CI ran at 584a276 with `CI_CORES=8`, not on
15 cores.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the lock, design and testbench of releases 1.1 and 1.3 on their patched copies, the QR core's bounds test and its faulty cores, the stall search's self-test on a faulty model, every unit test, the flow of release 1.0 through placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs, release 2.0's flow through placement with its floorplan check, six faulty cases and early sign-off run, and release 3.0's flow through placement with its floorplan check, faulty cases and early sign-off run, and its SRAM wrapper's unit test with its faulty wrappers. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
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
| `make stall-search`, `make stall-search-case` | The search for QR stalls from the covariance port on the patched model, and its self-test on a faulty model |
| `make signoff` | Every release from a clean checkout to GDS, the check of releases 1.0 to 2.0's final DEF and GDS against `releases/` (and that check on a changed DEF), and the whole sign-off of release 3.0: its views, its sign-off configuration on 11 cores beside its own checks (views check, abstract, floorplan check, netlist checks, wrapper test, port traces and equivalence proof, with their faulty inputs) on 4, its power breakdown, its RC correlation with rc-1's diagnosis, and its stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-all` | Every release to GDS, then every release's sign-off in a stream of its own, two streams side by side, and the stage margins of each layout |
| `make release-digests`, `make release-digests-case`, `make release-digests-write RELEASE=V RELEASE_COMMIT=C` | The check of the older releases against their committed digests, the same check on a changed DEF, and the writing of a release's digests from its build |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, the `spares-` targets for release 1.2, the `metal-` targets for release 1.3, the `compact-` targets for release 2.0, and `make low-power-views`, `make low-power-views-check`, `make low-power-views-check-case` and `make low-power-views-commit` for release 3.0 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture`, `make metal-picture`, `make compact-picture`, `make low-power-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO, release 2.0's outline and floorplan, release 3.0's memory clocks, logic power and clock tree, and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1, reset to 321 from release 1.3), resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views, release 2.0's outline, pin tables and strap ends, and release 3.0's clocks and power |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, a derivative's settings, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 to 3.0, the stall search and the model's accuracy |
| `doc/checks.rst` | The project's own checks, the release digests among them |
| `views/` | The committed abstract LEF, which releases 1.0 to 1.3 share, the timing models of release 1.0 at three corners, those of releases 1.1 to 1.3 in `views/1.1/`, `views/1.2/` and `views/1.3/`, release 2.0's own abstract and models in `views/2.0/`, and release 3.0's in `views/3.0/`, whose abstract has release 1.0's pins and obstructions |
| `eco/` | The patches of release 1.1, release 1.3 and release 3.0 (release 1.2 has none) |
| `releases/` | The digests of each release's final DEF and GDS, which `make signoff` checks for releases 1.0 to 2.0 |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
