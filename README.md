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

![Layout of release 4.1](doc/layout_4_1.png)

## Status

Release 4.1 is commit b8aa688. It is release 4.0, the 100 MHz speed grade,
with one RTL change (`eco/accept.patch`): the covariance receiver opens a
frame by the ACCEPT value from which it raised `cov_ready`, so a frame start
taken in the cycle in which a copy with ACCEPT at 0 arrives gives its result
(interface, Requests that meet). It was synthesized and laid out again with
release 4.0's settings, unchanged, in release 1.0's outline, pins and
abstract (`views/4.1`). `make accept-gds` builds it in `build/accept`.
Releases 1.0 to 4.0 stay as released and still build from this checkout,
each equal to its digests in `releases/`: release 4.0 is commit c9e4a97,
release 3.0 f7667d4, release 2.0 c28ce47, release 1.3 04ef9fd, release 1.2
1f08c07, release 1.1 889d3d8 and release 1.0 eb18d58. No ECO script or
patch was retired by release 4.1. The commits after b8aa688 add documents
and run records.

**Release 4.1 passes the sign-off command, and `make signoff` at b8aa688
exits 2 on the project's own RC row alone.** A clean `make signoff` of
b8aa688 (signoff-15, `runs/signoff-15.rst`) in a fresh clone with an empty
build folder built the eight layouts, found releases 1.0 to 4.0 equal to
their digests (14 of 14 files), and gave `SIGNOFF PASS evd-accept: 30
passed` on `signoff/evd-accept.toml`, with release 4.0's limits and goals.
The whole run took 4,155 s (1 h 9 min) on 15 cores. Its own checks
passed: the ACCEPT edge test and its faulty input, the transaction comparison with release 4.0,
the equivalence proof, views, abstract, floorplan, netlist and wrapper
checks with their faulty inputs, and the stage margins. The RC correlation
of nets stays open.

| Target | Required | Release 4.1 (signoff-15) | Release 4.0 (signoff-14) | Release 3.0 (signoff-13) |
|---|---|---|---|---|
| `clk` period | 10.0 ns for 4.x | 10.0 ns | 10.0 ns | 12.5 ns |
| Setup, `func`, ss_100C_1v60 | 0 ns or more | +0.575 ns | +0.392 ns | +0.190 ns |
| Hold, `func`, ff_n40C_1v95 | 0 ns or more | +0.054 ns | +0.070 ns | +0.062 ns |
| Setup lost from placement, tree, global route to sign-off | within 0.25, 0.30, 0.05 ns | -0.095, -0.044, -0.206 ns (every stage gained), with no post-route sizing | +0.128, +0.225, -0.068 ns, after a post-route sizing step | **+0.348 (miss), +0.137, -0.009 ns** |
| Cycles a matrix, rotation interval, capped cycles | at most 12,000, 10, 12,000 | 8,737, 8, 10,818 | 8,737, 8, 10,818 | 8,737, 8, 10,818 |
| Standard cells | about 38,000 placed; 76,000 planned in the limits | **miss**: 65,835 synthesized (64,977 by the size check); 92,896 placed | **miss**: 65,258 synthesized; 95,109 placed (its layout rebuilt in signoff-15) | **miss**: 60,713 synthesized; 73,846 placed (its layout rebuilt in signoff-15) |
| Die | release 1.0's outline | 4,723,388 um2, abstract equal to release 1.0's pin for pin | 4,723,388 um2 | 4,723,388 um2 |
| DRC, LVS, antennas, routing, IR drop | clean, at most 3% | passed (sign-off command), IR drop 0.34% | passed, 0.35% | passed |
| Nets over 100 um within 10%, pre-route | 90% | **53.9% of 11,654, open** (estimate on the final netlist) | **53.5% of 12,028, open** | **55.0% of 11,457, open** (rc-3) |
| 100 worst setup paths within 5%, pre-route | all | 100 of 100 | 100 of 100 | 100 of 100 (rc-3) |
| Global route | no overflow | **953 tracks, open** (run accept-1) | **1,580 tracks, open** | **1,676 tracks, open** |
| Equivalence | final netlist equal to patched RTL | proved (EQUIVALENT), equiv and rtl passed | proved | proved |
| Frame start in the cycle of an ACCEPT change | result or FRAME_ERRORS count | every offset from -4 to +4 gives its result (`make accept-edge`); release 4.0 loses the frame at +0 (`make accept-edge-case`) | frame lost | frame lost |
| Transactions against release 4.0 | every run equal | 12 of 12 runs equal; fails on a flipped result bit (12 of 12) | - | - |
| Power at tt_025C_1v80, workload (no goal for 4.x) | reported | 136.04 mW at 100 MHz, macros 85.09 mW | 137.06 mW, macros 85.09 mW | 123.92 mW at 80 MHz |
| Mean `clk` latency, ss_100C_1v60 (no bound for 4.x) | reported | 3.636 ns | 3.393 ns | 3.408 ns |
| CI on a clean clone | about 20 minutes | 7 min 5 s at 15 cores and 15 min 20 s at 8 cores, both passed (a1ba17f, empty HOME) | 13 min 31 s at 15 cores | 28 min 54 s at 8 cores |

Figures of release 4.1 come from signoff-15 (`runs/signoff-15.rst`) unless
a row names another run. The cell row gives the sign-off command's own count
of the synthesized netlist, with its size check's count of logic cells
(buffers and ties aside) in brackets, and the placed standard cells of the
final layout with buffers, inverters, ties, hold cells, antenna diodes and
spares (taps, fill and decap aside; `make accept-cells`). No lane count
reaches 38,000 (specification, Implementation size), so the size target is
a miss in every release. The power breakdown by unit and kind is in
`runs/signoff-15/`, and the integration notes (Release 4.1) give the clocks
and power. Release 4.1's clock tree is 0.24 ns longer at the slow corner
than release 4.0's with the same settings, because the tree builder's sink
clustering formed 698 leaf clusters where release 4.0 had 952 (run
accept-2), so time the chip with `views/4.1`.

Open items of release 4.1: the RC correlation of nets, the global-route
overflow (953 tracks, its cause not analysed), and the size target of
38,000 placed cells. Open items of the older releases are as release 4.0
left them. The `tool:` row `metal_li1_held` was tried again with sign-off 1.6d in signoff-15's clone (the same 47 mcon contacts counted as li1 changes) and stays open. `make signoff-all` was not run.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run in a make with release 4.1's settings: release 4.1's lock, design and testbench with coverage and mutants through the sign-off command, its flow through placement with the floorplan check and its faulty cases, its early sign-off run, the proof that its placed netlist equals its patched RTL, the SRAM wrapper's test with its faulty wrappers, and the ACCEPT edge test with release 4.0's RTL as its faulty input; the QR core's bounds test and its faulty cores, the stall search's self-test on a faulty model and every unit test; release 1.0's flow through placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs; release 2.0's and release 3.0's flows through placement with their floorplan checks, faulty cases and early sign-off runs, and release 3.0's wrapper test. The testbench runs of the frozen releases are left to `make signoff`. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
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
| `make accept-NAME`, for example `make accept-gds`, `make accept-bench`, `make accept-signoff` | Release 4.1: each release 4.0 target `fast-NAME` with `eco/accept.patch` on top of release 4.0's patches, in `build/accept`, signed off on `signoff/evd-accept.toml`; `make accept-prove-place` proves its placed netlist |
| `make accept-edge`, `make accept-edge-case`, `make accept-transactions`, `make accept-transactions-case`, `make accept-cells` | Release 4.1's own checks: frame starts offered around the edge that clears ACCEPT, on its RTL and on release 4.0's, which must lose a frame; the transaction comparison with release 4.0 on every run of the testbench and its faulty input; the placed cells by kind |
| `make stall-search`, `make stall-search-case` | The search for QR stalls from the covariance port on the patched model, and its self-test on a faulty model |
| `make signoff` | Every release from a clean checkout to GDS, the check of releases 1.0 to 4.0's final DEF and GDS against `releases/` (and that check on a changed DEF), and the whole sign-off of release 4.1: its views, its sign-off configuration on 11 cores beside its own checks (views check, abstract, floorplan check, netlist checks, wrapper test, transaction comparison and equivalence proof, with their faulty inputs) on 4, its power breakdown, its RC correlation with the estimate on its final netlist and rc-1's diagnosis, the ACCEPT edge test and its faulty input, the placed cell count and its stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-all` | Every release to GDS, then every release's sign-off in a stream of its own, two streams side by side, and the stage margins of each layout |
| `make release-digests`, `make release-digests-case`, `make release-digests-write RELEASE=V RELEASE_COMMIT=C` | The check of the older releases against their committed digests, the same check on a changed DEF, and the writing of a release's digests from its build |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, the `spares-` targets for release 1.2, the `metal-` targets for release 1.3, the `compact-` targets for release 2.0, and `make low-power-views`, `make low-power-views-check`, `make low-power-views-check-case` and `make low-power-views-commit` for release 3.0, the `fast-` targets for release 4.0 and the `accept-` targets for release 4.1 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout; `RC_REROUTE=1` makes the estimate on the final layout's netlist, routed globally again in a copy |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture`, `make metal-picture`, `make compact-picture`, `make low-power-picture`, `make fast-picture`, `make accept-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO, release 2.0's outline and floorplan, release 3.0's memory clocks, logic power and clock tree, release 4.0's reset release and repair margin, release 4.1's receiver change, and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1, reset to 321 from release 1.3), resets (one cycle later from release 4.0) and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views, release 2.0's outline, pin tables and strap ends, and the clocks and power of releases 3.0, 4.0 and 4.1 |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, a derivative's settings, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 to 4.1, the stall search and the model's accuracy |
| `doc/checks.rst` | The project's own checks, the release digests among them |
| `views/` | The committed abstract LEF, which releases 1.0 to 1.3 share, the timing models of release 1.0 at three corners, those of releases 1.1 to 1.3 in `views/1.1/`, `views/1.2/` and `views/1.3/`, release 2.0's own abstract and models in `views/2.0/`, release 3.0's in `views/3.0/`, release 4.0's in `views/4.0/` and release 4.1's in `views/4.1/`, whose abstracts have release 1.0's pins and obstructions |
| `eco/` | The patches of releases 1.1, 1.3, 3.0, 4.0 and 4.1 (release 1.2 has none) |
| `releases/` | The digests of each release's final DEF and GDS, which `make signoff` checks for releases 1.0 to 4.0 |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
