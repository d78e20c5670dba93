Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was worked
through a concrete case. A second set of cases came later from a reading of
the plan and the requirements. The table gives each case, its severity, the
fix and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A matrix with every element equal to a gives d[1] = 15 a after the
       first reflector, so a 16-bit word overflows once a passes 2,184.
     - Serious
     - The receiver tracks the largest abs(re) + abs(im) and picks a right
       shift of 0 to 5 bits that keeps 16 times it inside the word. The
       engine applies it with rounding on first read, and the header
       exponent includes it.
     - Householder unit test with full-scale rank-one and full-scale
       diagonal matrices; testbench cases of the same; ``model.accuracy``
       for the precision left after the shift.
   * - DR-2
     - An identity, diagonal or noiseless single-source matrix makes column
       norms and off-diagonals zero, and the reciprocal square root would be
       asked for 1/0.
     - Serious
     - A zero column norm gives no reflection, and a zero off-diagonal gives
       a phase of 1.
     - Householder and phase normalizer unit tests; testbench cases zero,
       identity, diagonal and single source.
   * - DR-3
     - A read-to-write latency of 8 cycles in the rotation pipeline makes
       consecutive rotations read and write the shared column's words in the
       same cycle.
     - Serious
     - Row pairs are written back 6 cycles after they are read, so the next
       rotation, issued 8 cycles later, reads them after the write.
     - The memory wrapper's collision assertion and the rotation pipeline's
       order assertion in every run; QR unit test case with a 2 x 2 active
       block.
   * - DR-4
     - The shift of the next sweep needs the window as the last rotation
       leaves it, so the first rotation of a sweep follows the previous
       sweep's last by more than 10 cycles.
     - Serious
     - The 10-cycle limit applies between consecutive rotations of one
       chase. The gap between chases is measured separately and published in
       the SWEEP_GAP register.
     - QR unit test (interval 8, gap 24 on every case); testbench workload
       run, figures ``rotation_interval`` and ``sweep_gap``.
   * - DR-5
     - Reading whole columns reads the upper triangle, which no update
       touches, so the matrix-vector product is wrong.
     - Serious
     - A lane reads each stored element of its column once and makes both
       products. Lanes on adjacent columns start one row apart.
     - Householder unit test, bit for bit against the model; assertion that
       no two lanes use one bank or one sum in a cycle.
   * - DR-6
     - rst_n alone in mid-traffic with an idle ring leaves the covariance
       port waiting for a configuration that never comes, and the tail of the
       old matrix is taken as a new one.
     - Serious
     - After rst_n the main domain asks for a configuration copy and holds
       both ports until it arrives. The receiver discards beats until
       ``cov_first``.
     - Crossing unit test with rst_n and an idle ring; testbench reset runs.
   * - DR-7
     - ring_rst_n during a configuration transfer clears the held data while
       the main domain captures it.
     - Serious
     - The held word has no reset and cannot be reloaded while the main side
       may capture. A transfer completes with its word or is dropped whole,
       and the ring domain resends its reset values afterwards.
     - Crossing unit test, ring_rst_n swept over every phase of the
       handshake; testbench ring reset runs.
   * - DR-8
     - Seven of eight read-address pins sit at the macro's outer end, and
       address and mask pins allow a 40 ps transition that no cell meets at
       the slow corner.
     - Serious
     - Every macro edge faces a channel. Requests are registered next to the
       macro inside ``sram_256x32``. Pins that no cell can meet are listed
       with their reason in the sign-off configuration.
     - Sign-off electrical check at all three corners in both modes
       (signoff-3, no pin over its limit); floorplan check.
   * - DR-9
     - Four macros and four 60 um channels take 2,159 um of each row, which
       leaves a narrow middle column and puts the farthest bank about 1.5 mm
       from the lanes.
     - Minor
     - The middle column is derived from the frozen outline, and the
       floorplan gives the real distances.
     - Floorplan check; sign-off timing of signoff-3, whose worst setup path
       (+0.971 ns) lies in the rotation pipeline.
   * - DR-10
     - Column k + 1 lies in one bank, so updating it and reading it again for
       the next norm does not scale with lanes.
     - Minor
     - The next norm is accumulated from the update's outputs as the column
       is written.
     - Householder unit test cycle counts for LANES 1, 2 and 3 against the
       model.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - One strong source over weak noise (active block d = 16000, 20, 20 and
       e = 10, 10) rounds the second bulge to zero, so r squared is zero and
       the rotation would zero two eigenvector columns.
     - Serious
     - The QR core carries the bulge scaled by r and normalized by a power
       of two, so it does not round to zero in this case. A zero r squared
       still gives the identity rotation and leaves the window unchanged.
     - QR unit test, directed case of this block. No test input reaches a
       zero r squared, so the identity rule itself is unexercised.
   * - SR-2
     - After the block shift, rounding moves the noise eigenvalues of a
       strong single source by a few LSB, to zero or below, and the model
       order comes out wrong.
     - Serious
     - Every eigenvalue is raised to EIG_FLOOR before the MDL sums. The
       default floor is 20 LSB, which gave the true order on every one of
       1,500 model matrices with one to three sources or noise only.
     - ``model.order`` self-check against double precision; testbench case
       of one source at 20,000 over noise of power 20.
   * - SR-3
     - An asynchronous reset assertion clears ``cov_ready``, ``res_valid`` or
       ``ring_out_valid`` at any point in the cycle, inside the neighbour's
       setup window.
     - Serious
     - Both resets are synchronized on assertion as well as release.
     - Reset synchronizer unit test; testbench reset runs.
   * - SR-4
     - A reset in mid-result leaves the consumer unable to find the start of
       the next result.
     - Serious
     - ``res_first`` marks each header beat, and a consumer drops an
       unfinished result when it sees it.
     - Testbench run with rst_n in mid-result.
   * - SR-5
     - Result readout delayed into the QR phase competes with the rotation
       pipeline for the vector store's read ports, with no rule.
     - Serious
     - The engine's reads have priority on every bank. The result sender
       reads only in free cycles and buffers four beats.
     - Result sender unit test with the engine reading all banks; testbench
       back-pressure run checking ROTATION_INTERVAL.

Findings on the frozen RTL
--------------------------

A reading of the frozen RTL and its equivalence job gave one more case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - A row index of 0 reads entry 15 of the 15-entry register files in the
       reflector set-up, the Householder engine and the QR core's coupling
       file. That read is x in simulation, synthesis may give it any value,
       and the equivalence job had to treat the reference's unknowns as free,
       which weakens the proof for the whole block.
     - Minor
     - RTL commit 915df17 picks each entry by comparing its row, so row 0
       reads zero and writes nothing. The equivalence job no longer frees
       the reference's unknowns.
     - Equivalence of the placed netlist in CI, without the setting; unit
       testbenches and the top-level testbench unchanged in result.

Release 1.1 review
------------------

A clean rebuild of release 1.0 from its checkout, taken as a new user would
take it, reproduced its figures and gave two more cases. The functional ECO
of release 1.1 gave a third.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The README named release 1.0 by a tag, ``v1.0``, which a fresh clone
       of the repository does not hold, so a user following it finds no
       release.
     - Minor
     - Releases are named by their commit alone. A tag is claimed only where
       a fresh clone shows it.
     - README, Status
   * - RR-2
     - The per-layer table handed the next blocks the platform's resistances
       (0.893 ohm/um on met1 and met2), while the fit of ``make
       rc-correlation`` printed 1.77 and 3.50 ohm/um, so a next block could
       not tell which to use. The fit by length alone takes in the mcons,
       which make up 31.5% of the summed resistance of nets over 100 um.
     - Minor
     - The resistance is split into wires and vias and correlated net by net
       with extraction (run rc-2). The flow document now recommends the
       kit's maximum-rule wire values with via values fitted to extraction,
       and gives the reasons. ``flow/layer_rc.tcl`` keeps the values of the
       frozen layout.
     - ``make rc-resistance`` on route-7, which fails on a tampered SPEF;
       run rc-2
   * - RR-3
     - ROTATION_LIMIT takes address 0x04, which the release 1.0 testbench
       reads in its ``ring`` run as an unused address that must return 0. The
       frozen testbench can therefore not pass that run unchanged on the
       patched RTL.
     - Minor
     - None in the design, because the address is the specification's. The
       patched testbench probes 0x05 as its unused address instead.
       ``make eco-frozen-bench`` runs the frozen testbench unchanged on the
       patched RTL, and its ``ring`` run stays a listed miss.
     - ``make eco-frozen-bench`` (8 of 9 runs pass, ``ring`` fails as
       described); the patched testbench's 12 runs

Release 1.2 review
------------------

A clean ``make signoff`` of release 1.1's checkout, taken as a new user would
take it, reproduced the README's figures. Its findings, and those of the
tests written for them, are below. Runs named here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - No run reached the QR core's 96-chase cap or a ROTATION_LIMIT above
       512, so the cap's logic and the cycle bound rested on the model alone.
     - Major
     - Constructed tridiagonal cases, loaded straight into the QR core of
       release 1.1's RTL, reach the chase cap at limits from 321 to 65,535
       and stop at limits of 513, 1,024 and 1,425. Every result, rotation and
       cycle count equals the model's, and the measured QR cycles stay within
       the model's worst case at every limit, reaching it (13,070) at the
       chase cap. At a limit of 1,426 or more the chase cap always stops a
       matrix first, after at most 1,440 rotations, so the 11-bit rotation
       count never wraps.
     - ``make bounds`` (17 entries); ``make bounds-case``, where a chase cap
       of 95 and a limit test of ``>`` each fail it
   * - RS-2
     - The search for those cases found tridiagonal inputs within range that
       the QR core never diagonalizes: the last coupling settles at -9 or -8,
       above the deflation threshold of 2, and each chase gives it back
       unchanged. The rotation limit or the chase cap then stops the matrix
       with wrong eigenvalues, and the result header flags it. Whether the
       Householder phase can produce such an input was not checked.
     - Major
     - None in this release, whose function is release 1.1's. The flag and
       the limit bound the cost, and the case stays a listed weakness.
     - ``make bounds`` (matrices ``full_stall`` and ``normalized_stall``)
   * - RS-3
     - The model's worst case at a limit of 321 (4,230 QR cycles) is not
       reached by any constructed input: the most measured is 3,206 cycles.
       The RTL never follows a shorter chase by a full one, because a
       coupling once zeroed stays zero, so the bound is safe but loose. This
       is reasoning from the RTL, not a run.
     - Note
     - None. The integration notes keep the model's bound.
     - ``make bounds``
   * - RS-4
     - The worst path of release 1.1 at ss_100C_1v60 (+0.181 ns) runs from
       ``u_qr_core.e[24]`` through the deflation test and 20 gates of the
       copied cone to ``u_qr_core.block_first[1]``. It does not pass the
       rotation-limit comparison. The copied gates stand within about 100 um
       of one another and of the flops, and the time goes in gates of the
       smallest sizes (``o21ai_0`` with 0.5 to 0.7 ns of output slew), which
       the ECO stage, repairing violations only, left as synthesis gave them.
     - Major
     - Release 1.2 sizes five of those gates for a margin of 0.6 ns, with
       every other cell held, and no RTL change is needed.
     - ``make spares-tune`` (paths before and after in
       ``build/spares/work``); run signoff-8
   * - RS-5
     - Against route-7's placement, clock-tree and global-route stages, the
       ECO layout of release 1.1 lost 0.435, 0.445 and 0.356 ns over
       margins of 0.25, 0.30 and 0.05 ns, because no stage timed the copied
       cones for margin.
     - Major
     - As RS-4. The stage margins are taken on release 1.2's layout.
     - ``make stage-margins`` in ``make signoff``; run signoff-8
   * - RS-6
     - The QR core's unit testbench is run only on the frozen RTL, and the
       patched copy's bench leaves ``rotation_limit`` open, so no unit test
       ran the patched core.
     - Minor
     - ``tb/bounds`` runs the patched core with the limit driven.
     - ``make bounds``, in CI
   * - RS-7
     - ``make signoff`` ran the configurations one after another, 2 h 40 min
       for two of them on a new user's 15-core machine, most of it in DRC.
     - Minor
     - It builds the three layouts first, then signs each release off in a
       stream of its own, side by side.
     - Run signoff-8 (time in its record)

Release 1.3 review
------------------

A reading of release 1.2's records (commit 8bbdafd) found them consistent with
the README, and the spare plan, the picture, the frozen table and the sizing
of release 1.1's gates as the release describes them. Its findings, the
change that release 1.3 makes, and what was found while making it are below.
Runs named here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - At the reset value of 512 a capped matrix takes up to about 13,500
       cycles with one lane, so a frame processed before the chip's boot
       code has written ROTATION_LIMIT misses the bound of 12,000.
     - Major
     - Release 1.3 resets the limit to 321 in metal alone, with bits 0, 6, 8
       and 9 stored inverted in the ring register and the main domain's
       copy, and twelve spare inverters.
     - The runs ``limit``, ``limit_reset`` and ``capped_stream`` of the
       patched testbench, the goal ``bench_capped_cycles_per_matrix``,
       ``make metal-prove``; run signoff-9
   * - RM-2
     - RS-2 left open whether the Householder phase can give the QR core a
       tridiagonal that stalls above the deflation threshold.
     - Major
     - None in this release, whose change is in metal alone. ``make
       stall-search`` ran 24,000 matrices through the model from the
       covariance port: random ones over the input range and every block
       exponent and shift, rank-deficient ones, ones with repeated
       eigenvalues, inputs built from the stalls that ``make bounds`` found
       and scaled to the port's range, and a hill climb towards long runs
       on one coupling. None stalled (0 of 5,000 in each drawn class, a
       95% upper bound of 6.0e-4 on the rate, and 0 of 4,000 in the
       climb). The known stalls need a first diagonal of about 60,000,
       where the port gives at most 8,192, and they converge when scaled
       into range. Matrices with repeated eigenvalues came closest: one
       coupling sat a few LSBs above the threshold for up to 23 chases and
       then fell. This is a sample, not a proof, and the weakness stays
       listed.
     - ``make stall-search`` (self-test on the known stalls) and ``make
       stall-search-case``, where a model with a deflation threshold of 10
       fails the self-test
   * - RM-3
     - The specification's spare inventory did not say what each release
       had used.
     - Minor
     - The Spare cells section lists the spares that each release used and
       those left in each region.
     - ``make metal-edit`` reports (``spares_used.txt``,
       ``spares_inventory.txt``)
   * - RM-4
     - The first route of the change raised the slew at
       ``u_ring_node.ring_out_data[8]`` from 0.744 to 0.753 ns at
       ss_100C_1v60, over the limit of 0.75 ns, through the coupling of the
       new wires beside its net. The net itself was not rerouted.
     - Minor
     - A spare ``buf_4`` drives that flop's input. The check after it found
       nothing violated.
     - ``make metal-check``; run metal-1
   * - RM-5
     - A clean ``make signoff`` of four releases would run four sign-off
       runs, over three hours. The GDS of a release was not the same bytes
       from one build to the next, because the stream carried the time it
       was written, so it could not be checked against a digest.
     - Minor
     - ``make signoff`` signs off the newest release and checks the older
       releases' final DEF and GDS against digests committed in
       ``releases/``; ``make signoff-all`` signs every release off. The GDS
       is written without timestamps.
     - ``make release-digests``, ``make release-digests-case`` (a DEF with
       one byte changed fails); run signoff-9
   * - RM-6
     - The release 1.0 testbench's ``special`` run fails on release 1.3's
       RTL: its case 25 needs 348 rotations and now stops at 321.
     - Note
     - None: the new reset value changes this result on purpose. The patched
       testbench's case files come from the model at 321. The run stays a
       listed miss beside ``ring`` (RR-3).
     - ``make metal-frozen-bench``

Release 2.0 review
------------------

The design review of the compact derivative's plan found CD-1 to CD-5
before release 2.0's layout was started. A reading of main at b38d53b found
release 1.3's records consistent with its README, and nothing to fix. CD-6
was found while the outline was derived. Runs named here are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - At 60% the band between the snapped macro rows is 289.8 um by 2,665
       um, and the units that release 1.x kept there would fill 72% of it.
       The middle column falls from 883.3 um to 506.1 um. Every release 1.x
       layout left 363 to 1,062 overflowed gcell edges at 46%.
     - Serious
     - The floorplan was set from a trial placement and global route of the
       outline and four floorplans after it, each judged at global route.
       Placement density 0.50 spread the cells over the whole band and
       halved the trial's overflow; keeping the channels free, relieving the
       band and unit regions by the data flow each raised it. Release 2.0
       keeps density 0.50. Global route leaves 7,985 tracks over on 6,014
       edges, in the band above and below the banks' read ports, and
       detailed route is clean, so the die-area goal is met and the
       overflow is listed with its cause in ``signoff/pending``.
     - Runs compact-1 (trial, with congestion map and pictures) to
       compact-5; run compact-6 (detailed route, 0 violations); sign-off's
       routing check on release 2.0 in signoff-10
   * - CD-2
     - The RC correlation of nets reached 57.8% at 46%, and is likely to fall
       at 60%, where the cells take 40% of the free core instead of 27%.
       Refitting the per-layer values in the shared flow file would change
       releases 1.0 to 1.3's layouts and break their digests.
     - Serious
     - Release 2.0 uses release 1.0's per-layer table unchanged and measures
       both figures on its own layout, with rc-1's diagnosis repeated on it.
       The net figure stays a pending row with release 2.0's own figure.
       Every flow file that releases 1.0 to 1.3 read is unchanged, and
       release 2.0's settings live in ``flow/compact/``.
     - ``make compact-rc``: the correlation in signoff-10 (58.2% of 13,301
       nets), the diagnosis on signoff-10's build after it; the digest check
       of releases 1.0 to 1.3 in signoff-10
   * - CD-3
     - With each macro top edge 0.8 um above a multiple of 6.9 um and the
       core top at y 1,343.68 um, the vector row lands at y 879.8 um and the
       queue row at y 72.5 um, so the band is 289.8 um, not 298 um.
     - Minor
     - The specification derives the snapped rows, band and middle column
       from the frozen outline (Implementation, Release 2.0).
     - The floorplan check of release 2.0 in CI
       (``make compact-check-floorplan`` and its six faulty cases)
   * - CD-4
     - The pin script lets the pin placer choose the order within each span
       from the placement, so a new placement gives a new order. Release
       1.0 has 68 north pins with ``res_first``, not 67.
     - Minor
     - Release 2.0 keeps the edges and groups, and its pin tables give the
       order that its placement chose, beside release 1.0's.
     - Pin sides in the floorplan check; the integration notes' tables
       (``make compact-pin-tables``)
   * - CD-5
     - The requirements fix the outline from 46% starting utilization, and
       the plan claimed every target of the requirements while using 60%.
     - Minor
     - Release 2.0's outline and its die-area goal replace that one target;
       every other target stands.
     - The goal ``die_area_um2`` of ``signoff/evd-compact.limits.toml`` in
       signoff-10
   * - CD-6
     - The plan's worked outline, 5,792 sites, starts from 603,830 um2, the
       synthesized cell area of the unpatched commit 915df17. Release 1.3's
       patched RTL synthesizes to 605,361 um2.
     - Note
     - The outline is derived from release 1.3's own synthesis: 5,794 sites
       by 490 rows, a die of 3,637,644 um2. Rows, macro rows and band are
       the same.
     - The floorplan check's utilization items (59.99%)

Release 3.0 review
------------------

The design review of the low-power version's plan found LP-1 to LP-5 before
release 3.0's RTL was written. LP-6 to LP-8 were found while the layout was
built. Runs named here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - Each macro port latches its select at the rising edge and keeps its
       word line, and port 0 its write drivers, on while its clock is low. A
       clock gate that passes only the selected edges rests low and leaves
       the port open on its last word, which the Householder update then
       writes back: a same-word read and write that the macro does not
       define. The kit's Verilog model shows no open state.
     - Serious
     - Each gate passes one closing edge after every burst, with the port
       deselected, and every edge of reset. The wrapper asserts that a gate
       never stops in the cycle after a selected edge and that both gates
       pass every edge of reset. The specification says what the macro's
       netlist does (Implementation, Release 3.0).
     - ``make low-power-wrapper`` (edges checked at the macro's pins, with
       the assertions on) and ``make low-power-wrapper-case`` (fails on a
       wrapper without the closing edge and on one without the reset
       edges); the assertions in every run of the testbench in sign-off's
       bench; the measured clock-pin activity in run power-2
   * - LP-2
     - Release 1.x's hooks take every macro clock pin off the tree and give
       it a buffer of its own, which would leave the gates driving nothing
       and the macros at 104.6 mW.
     - Serious
     - Release 3.0 has hooks of its own in ``flow/low_power/``. Each gate
       takes the place of release 1.x's macro clock buffer, beside the
       nearest ungated leaf buffer on its input net, with a ``clkbuf_16``
       behind it where the wire to the pin runs over 300 um.
     - ``4_cts_memory_clocks.txt`` of each layout (pin, gate, buffers,
       latency); sign-off's equivalence and ``make low-power-prove``;
       ``macro_power_mw`` in sign-off's goals
   * - LP-3
     - Nothing held the mean ``clk`` latency that the chip balances its tree
       to.
     - Serious
     - The integration notes give release 3.0's latencies beside release
       1.3's at every corner. The latency was held by splitting the deepest
       gates, holding the gates' size through the tree and loosening the
       tree's skew bound (LP-7): 3.408 ns at ss_100C_1v60 against release
       1.3's 3.465 ns.
     - Sign-off's clock figures on release 3.0 (run power-2 and the whole
       sign-off); the integration notes, Release 3.0
   * - LP-4
     - The plan's worked power figures did not add up, and gave one select
       rate for all ports.
     - Minor
     - The measured activity replaces the estimates: the ports are selected
       in 2.5% to 4.0% of the cycles on the queue and 14% to 20% on the
       vector store, and the breakdowns give each unit's power.
     - Runs power-1 and power-2 (``make low-power-power`` and its faulty
       inputs, ``make low-power-power-case``)
   * - LP-5
     - A gate adds 0.32 to 0.41 ns at ss_100C_1v60 and 0.11 to 0.14 ns at
       ff_n40C_1v95, which, left unbalanced, takes the slow corner's hold at
       the macro inputs down to 0.06 to 0.15 ns.
     - Minor
     - The gate takes the place of release 1.x's macro clock buffer, so the
       macro is clocked with its port registers where the leaf buffer is
       near; where it is far the macro is clocked up to 0.5 ns later, which
       adds hold at its inputs and takes time from the half-period read.
     - Sign-off's setup and hold at every corner in both modes; the memory
       clock report
   * - LP-6
     - Release 1.x's pin script lets the pin placer choose the order within
       each span from the netlist, so a new synthesis moved 447 of release
       1.0's 457 pins, and pins placed from the pin table's rounded centres
       stood off the manufacturing grid (256 router markers).
     - Serious
     - Release 3.0's pin script gives each port its shape from release 1.0's
       abstract, exactly. ``make low-power-abstract`` compares the abstract
       with release 1.0's, pin for pin, without the antenna figures of the
       block's own wires, which a new layout changes.
     - ``make low-power-abstract`` and its faulty input (a pin moved by one
       site); sign-off's rebuilt views
   * - LP-7
     - The new gates put most registers behind gates whose branches the tree
       builder reached 1.4 to 1.6 ns before their registers, and it sized
       144 of 201 gates down to ``sdlclkp_1`` for their load and balanced
       the free registers to the slowest branch, so the mean latency at
       sign-off rose to 3.81 ns.
     - Serious
     - The deepest gates were split by register stage, and release 3.0's
       tree hook holds every gate at ``sdlclkp_4`` through the tree: the
       tree's estimate fell from 3.71 to 3.23 ns. The reset's flops of LP-8
       then moved it to 3.76 ns, and release 3.0 builds its tree with
       ``-max_skew 0.3 -distance_between_buffers 600``, chosen from trials:
       3.14 ns at the tree, 3.408 ns at sign-off. The looser bound costs the
       reset's recovery path setup slack, and the placement stage loses
       0.348 ns against its margin of 0.25 ns (``signoff/pending``,
       low_power_stage_margins).
     - Run low-power-1; sign-off's clock figures
   * - LP-8
     - The reset term of the gates' enables took the synchronized reset
       straight to the 16 gates' latches, and sign-off's crossing check,
       which allows the reset to reach flops alone, failed on them and on
       every flop that the reset clears.
     - Serious
     - The reset sets a flop in each wrapper, ``in_reset``, which holds the
       gates open through the reset and for one edge after it.
     - Sign-off's crossings check on release 3.0; ``make
       low-power-wrapper``, which allows that one edge after reset

Release 4.0 review
------------------

The design review of the 100 MHz speed grade's plan found SG-1 to SG-5 before
release 4.0's first run. R3-1 to R3-5 were found in release 3.0's records and
are corrected here, release 3.0's own rows staying as they were. Runs named
here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan's stage budget allowed 0.6 ns for a flop's clock to output
       and setup, where a scan flop takes about 1.2 ns at ss_100C_1v60, so
       a stage with 8.4 ns of logic passed the screen and failed 10 ns.
     - Serious
     - The plan gives 8.0 ns of logic and wire a stage, and release 3.0's
       netlist at 10 ns was screened against it on the placed design.
     - Run fast-1 (``make fast-stage-delays``): 1,896 ``clk`` paths over
       8.0 ns before placement's repair and 4 after it, none failing; setup
       at ss_100C_1v60 in signoff-14
   * - SG-2
     - A reset in the middle of a memory burst could leave a port open on
       its word through the reset, and the receiver's refill could then
       write the same word on the other port.
     - Serious (found handled)
     - None in the design. The wrapper's ``in_reset`` flop opens both gates
       through the reset, and the request registers are not reset.
     - ``make fast-wrapper``, which resets in a read burst and in a write
       burst and sees both ports closed by the second reset edge, and its
       faulty input ``request_held_in_reset.patch`` (``make
       fast-wrapper-case``); the wrapper's assertion in every run of the
       locked testbench
   * - SG-3
     - Copies of the reset synchronizer's last stage, far from it, would
       have been fed from its first, metastable stage.
     - Minor
     - Both stages stay together in ``u_reset``, and each of 14 regions
       takes the second stage into a third-stage flop of its own
       (``reset_release``), with the ``test_mode`` bypass after it.
     - Sign-off's crossings check in signoff-14; the locked testbench's
       reset runs; the project's four-state reset check (``make
       fast-checks``)
   * - SG-4
     - The met4 straps stop at the macros' outlines, so a moved macro would
       land on a strap and leave rows without one.
     - Minor
     - No macro moved in release 4.0 (run fast-1 named no cause), so the
       grid is release 1.0's and needs no new placement.
     - Sign-off's grid, DRC, LVS and IR checks in signoff-14; ``make
       fast-abstract``
   * - SG-5
     - The reviewer estimated 142 mW from a 25% clocked share of the macro
       ports.
     - Minor, not taken
     - The measured activity of release 3.0 gives 0.05 to 0.33 clocked
       edges a cycle. No goal rests on the figure.
     - The power breakdown of release 4.0 beside release 3.0's
       (integration notes, Release 4.0)
   * - R3-1
     - Release 3.0's worst path after the tree was the main reset's
       recovery check through about 12 ns of repeaters from one
       synchronizer, met only with the looser skew bound, and the cause of
       the placement-margin miss.
     - Serious
     - Release 4.0 distributes the release by design (SG-3). Release 3.0's
       row in ``signoff/pending`` stays, with a pointer to this fix.
     - Runs fast-1 and fast-2; stage margins of signoff-14
   * - R3-2
     - Release 3.0's RC path figure compared an estimate of the global-route
       netlist with an extraction of the netlist after the post-route sizing
       step.
     - Serious
     - The estimate is made on the final layout's own netlist, globally
       routed again in a copy (``flow/rc_global_route.tcl``,
       ``RC_REROUTE=1``). Release 3.0 was measured again without changing
       its layout.
     - Run rc-3 on release 3.0 (55.0% of 11,457 nets within 10%, 100 of 100
       paths within 5%); release 4.0's RC figures in signoff-14
   * - R3-3
     - On release 3.0 the post-route sizing step raised the slack by 0.05
       ns, and the repair stage took it back, at a cost of 975 cells and
       9,958 rerouted nets.
     - Minor
     - Recorded in the flow document's stage-margin section. Release 4.0
       repairs setup to a margin of 0.5 ns after the tree and after global
       route.
     - Run fast-2; stage margins of signoff-14
   * - R3-4
     - The integration notes took release 3.0's unit table and port
       activity from a run of another layout and the ``ring_clk`` latency
       from a partial run.
     - Minor
     - The unit table and port activity now come from signoff-13, and the
       clock table from run clocks-3 on a build of the layout of record.
     - Integration notes, Release 3.0
   * - R3-5
     - CI took 28 min 54 s on 8 cores, over the 20 minutes asked for.
     - Minor
     - See the README for the time of the last CI run at the default cores
       and at 8 cores.
     - ``.ci/run``
