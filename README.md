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

![Layout of release 1.3, the spares it uses marked in red](doc/layout_1_3.png)

## Status

Release 1.3 is commit 04ef9fd. It resets ROTATION_LIMIT to 321, so that every
matrix ends within 12,000 cycles with one lane from reset, as a change in
metal alone on release 1.2's layout: twelve of release 1.2's spare inverters
and one spare buffer are joined into the nets, and only met1 to met4 and
their cuts change. Release 1.2 (commit 1f08c07) put the spares on release
1.1's function, release 1.1 (commit 889d3d8) added the register as a
functional ECO, and release 1.0 is commit eb18d58. Every release still
builds from this checkout: `make gds` builds release 1.0 in `build/flow`,
`make eco-gds` release 1.1 in `build/eco`, `make spares-gds` release 1.2 in
`build/spares` and `make metal-gds` release 1.3 in `build/metal`. No release
is tagged. The commits after 04ef9fd add only the records and documents of its
run.

**The block is not signed off.** The requirements call the job done when the
block signs off and both correlation figures hold on that run. A clean `make
signoff` of commit 04ef9fd (run signoff-9, `runs/signoff-9.rst`) built the four
releases from the checkout in 28 min, found the final DEF and GDS of
releases 1.0, 1.1 and 1.2 equal to the digests in `releases/`, and ran the
whole sign-off of release 1.3 alone, in 1 h 36 min on 15 cores. The sign-off
command judged one configuration, `signoff/evd-metal.toml` (release 1.3),
and gave `SIGNOFF PASS evd-metal: 31 passed`, its `[frozen]` table and
goals included. The older configurations were last run whole in signoff-8
(commit 1f08c07), each with `SIGNOFF PASS`: `signoff/evd.toml` (release
1.0), `signoff/evd-eco.toml` (release 1.1) and `signoff/evd-spares.toml`
(release 1.2); `make signoff-all` runs all four. The project's own rows keep
the block from being signed off, and `make signoff` ends with an error on
them: the RC correlation of nets, and two runs of the release 1.0 testbench
on the patched RTL. They stand in `signoff/pending` with the global-route
overflow of route-7 and the stage margins of release 1.1's layout.

Every figure below comes from signoff-9, on the layout of release 1.3,
unless its row names another run. The RTL of record is commit 915df17 with
the patches `eco/rotation_limit.patch` and `eco/rotation_limit_reset.patch`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | 0 ns or more | +0.559 ns, TNS 0 (release 1.2: +0.559, release 1.1: +0.181, release 1.0: +0.568) | signoff-9 |
| Setup, `func`, tt_025C_1v80 and ff_n40C_1v95 | 0 ns or more | +3.716 and +4.513 ns | signoff-9 |
| Hold, `func`, ff_n40C_1v95, tt_025C_1v80 and ss_100C_1v60 | 0 ns or more | +0.098, +0.173 and +0.361 ns | signoff-9 |
| Setup and hold, `shift` at 20 MHz, ss / tt / ff | 0 ns or more | +5.873 / +8.842 / +10.089 ns setup, +0.361 / +0.173 / +0.098 ns hold | signoff-9 |
| Setup loss from placement, tree, global route to sign-off | within 0.25, 0.30 and 0.05 ns | +0.057, +0.067 and -0.022 ns on release 1.3 (release 1.2: +0.057, +0.067, -0.022; release 1.1: **+0.435, +0.445, +0.356 ns, open**; release 1.0: +0.048, +0.058, -0.031) | signoff-9, signoff-8 |
| Sustained cycles a matrix (12,000 planned for two lanes) | at most 12,000 | 8,737 with one lane | signoff-9 |
| Every matrix bounded from reset, ROTATION_LIMIT not written | at most 12,000 cycles | 10,818 a matrix in a stream from reset that all reach the limit of 321; 11,999 at worst by the model and the measured hand-overs | signoff-9 (`bench_capped_cycles_per_matrix`) |
| Reset value of ROTATION_LIMIT | 321 after either reset, and for every matrix until a write | read at 321 in the first cycle after `ring_rst_n`; matrices after each reset, a write at each reset's end, and writes of 512, 0 and 65,535 as the interface gives them | signoff-9 (runs `limit`, `limit_reset`, `capped_stream`) |
| Chase cap and limits above 512 | within the model's worst case | reached by constructed inputs at limits of 321 to 65,535; QR cycles within the model's worst case at every limit, 13,070 at the chase cap | `make bounds` (17 entries), in CI |
| QR stalls from the covariance port | the open question of RS-2 | none in 24,000 matrices of the model (random, rank-deficient, repeated eigenvalues, near the known stalls, hill climb); under 6.0e-4 a class with 95% confidence | `make stall-search`, seed 2 |
| Interval between rotations of one chase | at most 10 cycles | 8 (sweep gap 24) | signoff-9 |
| Placed cells | about 38,000, at most 76,000 | 73,378 with the spares (one lane, the fewest) | signoff-9 |
| Spare cells | 1 to 2% of the placed cells, across the logic | 896 placed by release 1.2; release 1.3 uses 12 `inv_2` and 1 `buf_4`, and 883 are left | metal-1 |
| Outline, 2:1, 46% starting utilization | frozen at RTL freeze | 3,062.68 um by 1,542.24 um die (4,723,388 um2), 51.4% final utilization | signoff-9 |
| Release 1.3 against release 1.2: ports, pins, outline, placement, base layers, clock tree, met5, via4 | unchanged; only met1 to met4 and mcon to via3 change | passed: 0 cells added, removed, resized and moved, 114 nets rerouted; li1 and every base layer of the GDS unchanged | signoff-9 (`frozen`), `make metal-layers` |
| Equivalence of the final netlist | equal to release 1.3's patched RTL | proved (`make metal-prove`), and sign-off's equiv and rtl passed | signoff-9 |
| Older releases | their final DEF and GDS as released | 6 of 6 files equal `releases/1.0.sha256` to `releases/1.2.sha256`; a changed DEF fails the check | signoff-9 |
| Pin edges, macro rows and orientation, fences, routing layers | as specified | as specified | floorplan check in CI |
| Static IR drop, 10 mW an SRAM | at most 3% | 0.39% (6.98 mV), with 150.2 mW on the workload | signoff-9 |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | signoff-9 |
| Feed-through | exactly two flops on `clk`, no logic | 128 of 128 bits | `make metal-checks`, signoff-9 |
| Scan | full scan, eight chains on `clk`, one on `ring_clk` | 11,724 flops on nine chains, shift simulated through each; the 128 spare flops, none used, listed apart | `make metal-checks`, signoff-9 |
| Coverage and mutants | 90% of lines and branches; mutant bars | 99.19% and 98.28%; mutants 29 of 30, control 16 of 20 | signoff-9 |
| Pre-route wire capacitance of nets over 100 um | 90% within 10% | **57.8% of 11,389 nets (releases 1.2, 1.1, 1.0: 57.8%, 57.9%, 58.7%), open** | signoff-9 |
| Delay of the 100 worst setup paths, pre-route | all within 5% | 100 of 100 | signoff-9 |
| Global route | no gcell edge over its adjusted capacity | **594 edges by 630 tracks in route-7, open**; the later releases reroute on route-7's guides | route-7 |
| `clk` latency, skew, port skew at ss_100C_1v60 | port skew within sign-off's bound | 3.465 ns, 0.297 ns, 0.157 ns; clock slew 135.4 ps at tt | signoff-9 |
| Hand-off views | abstract equal to release 1.0's, models near flat timing, one corner a session | equal; the models pass the views check | signoff-9 |
| Clean `make signoff` | about two hours | 1 h 36 min on 15 cores and 48 GB: 28 min to build the four layouts, then the digests and release 1.3's sign-off | signoff-9 |
| CI on a clean clone | about 20 minutes | 9 min 0 s on 15 cores with an empty HOME, all 17 steps passed, release 1.3's testbench and the stall search's self-test included | `.ci/run` at commit 666cd6e |

Open items:

* RC correlation of nets: 57.8% of 11,389 nets within 10% on release 1.3's layout, 57.8%
  on release 1.2's, 57.9% on release 1.1's and 58.7% on route-7, against
  90%. Values fitted to the routed lengths themselves bring only 72% of the
  nets of route-3 within 10%, because the coupling of a wire follows the
  local crowding around it, which one value per layer cannot follow. Four
  attempts reached 62.3% at best (`runs/rc-1.rst`).
* Stage margins of release 1.1's layout: it loses 0.36 to 0.45 ns against
  route-7's stages, in the copied cone of the deflation search. Releases 1.2
  and 1.3 stay within every margin, and release 1.1's layout is kept as it
  was released.
* Global route: 594 gcell edges over their adjusted capacity in route-7, none
  short of tracks, and detailed route is clean. The placer's seed alone moves
  the count from 482 to 2,208 (`runs/route-4.rst`, `runs/route-5.rst`).
* The release 1.0 testbench on the patched RTL: `ring` fails on releases 1.1
  and 1.3, because it reads 0x04 as an unused address (design review RR-3),
  and `special` fails on release 1.3, because its case 25 needs 348
  rotations and now stops at the reset limit of 321 (RM-6). The patched
  testbenches pass every run.
* The QR core never diagonalizes some tridiagonal inputs within range: the
  last coupling settles above the deflation threshold, and the rotation limit
  or the chase cap stops the matrix with the cap flag set. A search of 24,000
  matrices from the covariance port with the model found none that the
  Householder phase turns into such an input (`make stall-search`, design
  review RM-2), but that is a sample, not a proof.
* The sign-off command counts a new mcon contact on a li1 pin as a change of
  li1, so release 1.3's `[frozen]` table holds met5 and via4 but not li1.
  The item stays open as a `tool:` row in `signoff/pending`, and `make
  metal-layers` stands in: it shows li1 and every base layer of the GDS
  unchanged. The metal fill of met2 to met4 is written again beside the
  changed wires (205 shapes), as the finishing step does for every release.
* No lane count reaches the planned 38,000 cells. One lane synthesizes to
  about 60,500 cells, and the specification's Implementation size gives the
  corrected size and each unit's share.
* Paths and figures that touch the SRAMs rest on their typical-only timing
  view and are estimates.

Closed in this release: the bound of 12,000 cycles a matrix from reset,
with ROTATION_LIMIT at 321 after either reset; the change made in metal
alone with release 1.2's spares, with its own sign-off configuration and
frozen table; the spare inventory by release; the search for QR stalls from
the covariance port; a clean `make signoff` within two hours, which checks
the older releases against their committed digests.

## Using the repository

You need the installed sign-off command `signoff`, which judges every build
and whose `SIGNOFF PASS` alone signs the block off, and the tools that
`tools/README.rst` lists with their versions and the step each one runs. The
PDK is sky130A in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, testbench, coverage and mutants through the sign-off command, the lock, design and testbench of releases 1.1 and 1.3 on their patched copies, the QR core's bounds test and its faulty cores, the stall search's self-test on a faulty model, every unit test, and the flow through global placement with the early sign-off run, the equivalence proof and the project's checks on their good and faulty inputs. `.ci/run` sizes its thread counts for `CI_CORES` cores (15 by default) |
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
| `make stall-search`, `make stall-search-case` | The search for QR stalls from the covariance port on the patched model, and its self-test on a faulty model |
| `make signoff` | Every release from a clean checkout to GDS, the check of the older releases' final DEF and GDS against `releases/` (and that check on a changed DEF), and the whole sign-off of the newest release: its views, its sign-off configuration on 11 cores beside its own checks, testbench runs, layer comparison and equivalence proof on 4, its RC correlation and its stage margins (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`) |
| `make signoff-all` | Every release to GDS, then every release's sign-off in a stream of its own, two streams side by side, and the stage margins of each layout |
| `make release-digests`, `make release-digests-case`, `make release-digests-write RELEASE=V RELEASE_COMMIT=C` | The check of the older releases against their committed digests, the same check on a changed DEF, and the writing of a release's digests from its build |
| `make eco-case` | The ECO stage on a copy of the routed block with one hold cell removed |
| `make views`, `make views-check`, `make views-check-case`, `make views-commit` | The hand-off views of release 1.0, their checks and faulty inputs, and the refresh of the committed abstract and timing models; `make eco-views`, `make eco-views-check` and `make eco-views-commit` do the same for release 1.1, the `spares-` targets for release 1.2 and the `metal-` targets for release 1.3 |
| `make rc-correlation RUN=NAME`, `make rc-diagnosis`, `make rc-resistance`, `make stage-margins RUN=NAME` | The RC correlation, its diagnosis with and without resistance, and the stage-margin check of a routed layout |
| `make place-modes`, `make clock-report`, `make congestion-map RUN=NAME` | Placed slack in both modes, the clock trees level by level, and the map of global-route congestion |
| `make unit-sizes`, `make pin-tables`, `make picture`, `make eco-picture`, `make spares-picture`, `make metal-picture` | The size table of the specification, the pin tables of the integration notes and the layout pictures |

`build/` holds every result and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The plan: units, memories, schedule, number formats, clocking, floorplan, implementation, ECO and views |
| `doc/interface.rst` | Ports, streams, ring frames, registers (ROTATION_LIMIT from release 1.1, reset to 321 from release 1.3), resets and requests that meet |
| `doc/integration.rst` | Integration notes: pins, clocks, port budgets, resets, rotation limit, scan, power, keep-outs, views |
| `doc/flow.rst` | Reusing the flow: technology set-up, cell lists, per-layer RC, stage margins, hooks by stage |
| `doc/design_review.rst` | Review findings with their fixes and covering tests |
| `doc/verification.rst` | Test plan of the testbench, the runs of releases 1.1 to 1.3, the stall search and the model's accuracy |
| `doc/checks.rst` | The project's own checks, the release digests among them |
| `views/` | The committed abstract LEF, which every release shares, the timing models of release 1.0 at three corners, and those of releases 1.1 to 1.3 in `views/1.1/`, `views/1.2/` and `views/1.3/` |
| `eco/` | The patches of release 1.1 and release 1.3 (release 1.2 has none) |
| `releases/` | The digests of each release's final DEF and GDS, which `make signoff` checks for the older releases |
| `runs/` | The run table, a record of each run that decided something, the RC and stage-margin tables and `signoff.csv` |
| `tools/README.rst` | The tools, their versions and the step each one runs |
