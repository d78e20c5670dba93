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

![Layout of release 2.0](doc/layout_2_0.png)

## Status

Release 2.0 is commit c28ce47. It is the compact derivative: release 1.3's
function, RTL and testbench, laid out again from synthesis in a 2:1 outline
from 60% starting utilization, a die of 2,685.48 um by 1,354.56 um (3,637,644
um2, 77.0% of release 1.x's), with a new abstract. `make compact-gds` builds
it in `build/compact`. Releases 1.0 to 1.3 stay as released and still build
from this checkout, each equal to its committed digests: release 1.3 is
commit 04ef9fd (`make metal-gds`, `build/metal`), release 1.2 commit 1f08c07
(`make spares-gds`), release 1.1 commit 889d3d8 (`make eco-gds`) and release
1.0 commit eb18d58 (`make gds`). No release is tagged. The commits after
c28ce47 add the records and documents of its run, and one change to `make
compact-rc`, which now runs the RC diagnosis whether or not the correlation
holds; no layout changes with it.

**The block is not signed off.** The requirements call the job done when the
block signs off and both correlation figures hold on that run. A clean `make
signoff` of commit c28ce47 (run signoff-10, `runs/signoff-10.rst`) built the
five layouts from the checkout in about 34 min, found the final DEF and GDS
of releases 1.0 to 1.3 equal to the digests in `releases/`, and ran release
2.0's whole sign-off, in 1 h 29 min on 15 cores. The clone had no locked
files beside it, so the command's lock check gave N/A there; it passed in
the project's folder. The sign-off command judged
`signoff/evd-compact.toml` and gave `SIGNOFF PASS evd-compact: 29 passed`,
its goals and the derivative's die-area goal included. Releases 1.3 (signoff-9, commit 04ef9fd)
and 1.0 to 1.2 (signoff-8, commit 1f08c07) were last signed off whole with
`SIGNOFF PASS` each; `make signoff-all` runs all five configurations. The
project's own rows keep the block from being signed off, and `make signoff`
ends with an error on them: the RC correlation of nets, on release 2.0's
layout as on the others. They stand in `signoff/pending` with the
global-route overflow, now of release 2.0's layout as well.

Every figure of release 2.0 below comes from signoff-10 unless its row names
another run, and every figure of release 1.3 from signoff-9.

| Target | Required | Release 2.0 (signoff-10) | Release 1.3 (signoff-9) |
|---|---|---|---|
| Outline | 2:1; release 2.0 from 60% starting utilization, a die of at most 3,650,000 um2; release 1.x from 46% | 2,685.48 by 1,354.56 um, 3,637,644 um2, 59.99% at the start, 67.1% after routing | 3,062.68 by 1,542.24 um, 4,723,388 um2, 46.0% at the start, 51.4% after routing |
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.411 ns, TNS 0 | +0.559 ns, TNS 0 |
| Setup, `func`, tt_025C_1v80 and ff_n40C_1v95 | 0 ns or more | +3.491 and +4.437 ns | +3.716 and +4.513 ns |
| Hold, `func`, ff_n40C_1v95, tt_025C_1v80 and ss_100C_1v60 | 0 ns or more | +0.056, +0.147 and +0.427 ns | +0.098, +0.173 and +0.361 ns |
| Setup and hold, `shift` at 20 MHz, ss / tt / ff | 0 ns or more | +3.731 / +7.734 / +9.375 ns setup, +0.427 / +0.147 / +0.056 ns hold | +5.873 / +8.842 / +10.089 ns setup, +0.361 / +0.173 / +0.098 ns hold |
| Setup loss from placement, tree, global route to sign-off | within 0.25, 0.30 and 0.05 ns | +0.191, +0.059 and -0.123 ns; the first layout lost 0.285 ns from placement before the sizing step (compact-6) | +0.057, +0.067 and -0.022 ns |
| Sustained cycles a matrix | at most 12,000 | 8,737 with one lane | 8,737 |
| Every matrix bounded from reset, ROTATION_LIMIT not written | at most 12,000 cycles | 10,818 (`bench_capped_cycles_per_matrix`) | 10,818 |
| Interval between rotations of one chase | at most 10 cycles | 8 | 8 |
| Cells | at most 76,000, buffers and ties aside as sign-off counts them | 60,037 by sign-off's count; 79,224 placed with buffers, ties and the 896 spares | 73,378 placed with the spares |
| Spare cells | 1 to 2% of the placed cells, across the logic | 896 in 64 groups, 1.1%, in all eight regions of the core | 896, of which 883 left |
| Global route | no gcell edge over its adjusted capacity | **7,985 tracks over on 6,014 edges, 126 short of real tracks, open** (compact-6) | **630 tracks on 594 edges in route-7, open** |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.39% (7.08 mV) at 154.0 mW | 0.39% (6.98 mV) at 150.2 mW |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | 128 of 128 |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,724 flops on nine chains, shift simulated through each; the 128 spare flops listed apart | the same |
| Four-state reset | no control output unknown after reset | passed | passed |
| Equivalence of the final netlist | equal to release 1.3's patched RTL | proved (`make compact-prove`), and sign-off's equiv and rtl passed | proved (`make metal-prove`), equiv and rtl passed |
| `clk` latency, skew, port skew at ss_100C_1v60 | port skew within sign-off's bound | 4.148 ns, 0.416 ns, 0.164 ns; clock slew 143.1 ps at tt | 3.465 ns, 0.297 ns, 0.157 ns; 135.4 ps |
| Coverage and mutants | 90% of lines and branches; mutant bars | 99.19% and 98.28%; mutants 29 of 30, control 16 of 20 | the same |
| Pre-route wire capacitance of nets over 100 um, release 1.0's per-layer table | 90% within 10% | **58.2% of 13,301 nets, open** | **57.8% of 11,389 nets, open** |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | 100 of 100 |
| Hand-off views | a new abstract for release 2.0; models near flat timing, one corner a session | `views/2.0`, the views check and its faulty inputs passed | release 1.0's abstract, own models |
| Floorplan: pin edges and groups, macro rows and orientation, fences, keep-outs, chains, routing layers | as specified | 117 items passed, each of six faulty cases failed | the release 1.0 check |
| Older releases | their final DEF and GDS as released | 8 of 8 files equal `releases/1.0.sha256` to `releases/1.3.sha256`; a changed DEF fails the check | 6 of 6 (1.0 to 1.2) |
| Clean `make signoff` | about two hours | 1 h 29 min on 15 cores and 48 GB | 1 h 36 min |
| CI on a clean clone | about 20 minutes | 8 min 42 s at commit 87cd775 on 15 cores with an empty HOME, all 20 steps passed, release 2.0's flow through placement with its floorplan check, six faulty cases and early sign-off run included | 9 min 0 s |

Open items of release 2.0:

* RC correlation of nets: 58.2% of 13,301 nets within 10% on release 2.0's layout,
  against 90% (57.8% on release 1.3's, 58.7% on route-7). rc-1's diagnosis,
  repeated on it, finds the nets in fuller tiles, where the estimate runs
  longer than the wire and the wire takes more capacitance a micrometre; the
  two still cancel near the median. A second value per layer for track use
  brings 90.6% only with the routed lengths of each net, which no pre-route
  estimate has; with the estimate's own lengths no per-layer set tried
  passed 63% (`runs/signoff-10.rst`, `runs/rc-1.rst`). The table is
  release 1.0's, unchanged, because it is what the next blocks get, and the
  figure stays open with release 2.0's own value (design review CD-2).
* Global route: 7,985 tracks over their adjusted capacity on 6,014 gcell
  edges, in upright stripes of the band above and below the banks' read
  ports. Detailed route is clean, and the die-area goal is met. The trial at
  the flow's density left 16,382, and channel keep-outs, band relief and
  unit regions by the data flow each did worse than density 0.50 alone (runs
  compact-1 to compact-5, design review CD-1).
* 38.8% of the routed wire lies off the routing tracks (9.7% in route-7),
  where the router made room in the crowded band. Sign-off's routing and DRC
  checks pass on it.
* Hold at ff_n40C_1v95 is +0.056 ns, 42 ps less than release 1.3's, and
  the sign-off clock tree is 0.68 ns longer at ss_100C_1v60. The integration
  notes keep the 10 ps of hold margin at the block's inputs.
* The placed cells number 79,224 with buffers and ties, over the 76,000 of
  the requirements read as placed cells, against 73,378 in release 1.3: the
  longer wires of the smaller outline took more repair buffers. Sign-off
  counts 60,037 cells with buffers and ties aside and passes its size check.
* As for release 1.3, the QR core never diagonalizes some tridiagonal inputs
  within range, and the stall search from the covariance port is a sample,
  not a proof (design review RM-2). No lane count reaches the planned 38,000
  cells, and paths that touch the SRAMs rest on their typical-only view.

Open items of the older releases are as release 1.3 left them: the RC
correlation of each layout, route-7's global-route overflow, the stage
margins of release 1.1's layout, the release 1.0 testbench's `ring` and
`special` runs on the patched RTL, and the `tool:` row `metal_li1_held`, which
a partial run of the same sign-off command, version 1.6d, confirmed (the
same 47 mcon contacts counted as changes of li1; `make metal-layers` stands
in).

Closed in this release: the compact outline at 60% with its die-area goal;
a floorplan set from a trial and four floorplans judged at global route;
release 2.0's own sign-off configuration, views, pin tables, spares and
sizing step; CI through release 2.0's placement with its floorplan check,
six faulty cases and early sign-off run; a clean `make signoff` that checks
releases 1.0 to 1.3 against their digests.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the lock, design and testbench of releases 1.1 and 1.3 on their patched copies, the QR core's bounds test and its faulty cores, the stall search's self-test on a faulty model, every unit test, the flow of release 1.0 through placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs, and release 2.0's flow through placement with its floorplan check, six faulty cases and early sign-off run. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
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
| `make stall-search`, `make stall-search-case` | The search for QR stalls from the covariance port on the patched model, and its self-test on a faulty model |
| `make signoff` | Every release from a clean checkout to GDS, the check of releases 1.0 to 1.3's final DEF and GDS against `releases/` (and that check on a changed DEF), and the whole sign-off of release 2.0: its views, its sign-off configuration on 11 cores beside its own checks (views check, floorplan check, netlist checks and equivalence proof, with their faulty inputs) on 4, its RC correlation with rc-1's diagnosis, and its stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-all` | Every release to GDS, then every release's sign-off in a stream of its own, two streams side by side, and the stage margins of each layout |
| `make release-digests`, `make release-digests-case`, `make release-digests-write RELEASE=V RELEASE_COMMIT=C` | The check of the older releases against their committed digests, the same check on a changed DEF, and the writing of a release's digests from its build |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, the `spares-` targets for release 1.2, the `metal-` targets for release 1.3 and `make compact-views`, `make compact-views-check`, `make compact-views-check-case` and `make compact-views-commit` for release 2.0 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture`, `make metal-picture`, `make compact-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO, release 2.0's outline and floorplan, and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1, reset to 321 from release 1.3), resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views, and release 2.0's outline, pin tables and strap ends |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, a derivative's settings, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 to 2.0, the stall search and the model's accuracy |
| `doc/checks.rst` | The project's own checks, the release digests among them |
| `views/` | The committed abstract LEF, which releases 1.0 to 1.3 share, the timing models of release 1.0 at three corners, those of releases 1.1 to 1.3 in `views/1.1/`, `views/1.2/` and `views/1.3/`, and release 2.0's own abstract and models in `views/2.0/` |
| `eco/` | The patches of release 1.1 and release 1.3 (release 1.2 has none) |
| `releases/` | The digests of each release's final DEF and GDS, which `make signoff` checks for releases 1.0 to 1.3 |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
