Design review
=============

The plan was reviewed before any RTL was written, by working concrete cases through it and keeping only faults that could be shown.
Findings DR-01 to DR-14 come from the first review and SR-1 to SR-6 from a second read of the revised plan.
Each row gives the failing case, what was changed and the run that covers it.
A serious finding breaks the function or a locked limit in normal operation, and a moderate one breaks a mode change, a corner or a special case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A table linear in p cannot hold g(p), which is 4 at 1/8 of full scale, 16 at 1/32 and about 16,000 at one LSB.
       With 64 linear entries, entry 0 spans \|s\| from 0 to 1/8 (about 9% of samples at 8 dB PAPR), and the branch envelope falls 5 dB low at 1/32 and 17 dB low at 1/128.
     - serious
     - Floating-form table. The leading zero pairs k of p select the segment, the mantissa gives the entry and the fraction, j s h is shifted left by k, and segment 7 holds the asymptote.
     - ``zero_and_edges`` (\|s\| swept through every segment, envelope and x1 + x2 = s against the model)
   * - DR-02
     - With RREADY and BREADY registered, the VALID outputs follow READY one cycle late.
       A read with RREADY held high returns the same beat twice, or VALID falls before its handshake, and every write response (the rate-change write included) is exposed in the same way.
     - serious
     - Register slices in which RREADY, BREADY and the READY of each slice feed the next state of the VALID register directly.
     - ``axi`` (RREADY and BREADY held high, toggled every cycle and random, protocol checker on every channel), ``rate_switch``
   * - DR-03
     - With a loop delay of a few hundred samples and N = 2048, the feedback index n + d runs past the record and wraps (200 of 2,048 products wrong at d = 200), and tap 1 reads x(-1) at n = 0.
     - serious
     - ``FB_DELAY`` sets the coarse loop delay, n starts at TAPS - 1, and a start with N < TAPS or a feedback index past 2047 is refused with ``CORR_ERR``.
     - ``capture_corr`` (d = 0, the largest legal d and one beyond it, at N = TAPS and at the largest legal N)
   * - DR-04
     - Rounding s/2 in each branch breaks x1 + x2 = s. The sample s = (3, 0) gives a sum of (4, 0) or (2, 0), so the P16 that the correlation engine rebuilds differs from the predistorter's p16.
     - moderate
     - x2 is formed as s - x1.
     - ``capture_corr`` (captured x1 + x2 against the input on every word), ``zero_and_edges`` (identity coefficients, so the outputs are x1 and x2)
   * - DR-05
     - If the feedback write address advanced only on ``fb_valid``, one idle ``fb_clk`` cycle after word 500 would make every later sample two samples late, and 1,048 of 2,048 products would pair wrongly with no status.
     - serious
     - The address advances on every ``fb_clk`` cycle after the start, and ``FB_GAP`` records the gap.
     - ``fb_faults`` (``fb_valid`` gaps, addresses, status and results checked)
   * - DR-06
     - If ``fb_clk`` stops while the feedback side owns the macros, the handover back cannot finish. A leg stopped high holds the macro clock high, neither reset clears it, and an AXI read that waits on the feedback memory hangs the bus.
     - serious
     - An ``fb_clk`` activity monitor with a 256-cycle timeout aborts the capture with ``FB_TIMEOUT``, forces the feedback leg off after its clock gate and returns the macros. The force gate is also closed at every normal hand-back, since a leg whose clock stops high on its last pulse holds the macro clock high with its enable already low. Feedback window reads get SLVERR while the feedback side owns the macros.
     - ``fb_faults`` (``fb_clk`` stopped low and stopped high mid-record, and stopped high at each edge around the record's end, then a correlation and a read of the feedback window)
   * - DR-07
     - ICGx1 opens on ENA or SE. With ``test_mode`` on SE every leg of the core switch is open, so ``core_clk`` is ``dclk_a | dclk_b | scan_clk`` and shifts several bits per ``scan_clk`` cycle while the converter clocks run.
     - moderate
     - SE is tied low on the switch's own gates, the ``dclk`` leg enables are forced off by ``test_mode`` ahead of their gates, and ``rst_n`` is asserted while ``test_mode`` changes.
     - ``test_mode`` run with ``dclk_a`` and ``dclk_b`` running; the netlist scan shift simulation is not built yet
   * - DR-08
     - The 407 ps pulse limit is 0.1 ps above half the ``dclk_a`` period (406.9 ps), and the rise and fall of the combining OR differ by 20 ps at SS, so a timed run fails in steady mode A before any switch.
     - moderate
     - The measurement is defined before the check is written (plan, "Clocking"), and the combining stage has matched rise and fall.
     - netlist clock-switch simulation
   * - DR-09
     - A core reset that returns the switch to ``dclk_a`` puts a block in mode B at 1,228.8 MHz while its neighbours stay at 983.04 MHz.
     - moderate
     - ``rst_n`` keeps ``CLOCK.rate`` and the running leg. ``dclk_a`` is taken only when no single leg runs.
     - ``resets`` (``rst_n`` alone in mode B mid-traffic, then the rate and the outputs checked)
   * - DR-10
     - Separate load completions, or an AXI access that stalls one loader, let an ``in_frame`` between the two completions move one branch to the new set a frame ahead of the other.
     - moderate
     - One ready flag covers both shadows and is cleared by any load start, and both branches commit on the same ``in_frame``.
     - ``coef`` (library access stalling one loader, ``in_frame`` between the two completions)
   * - DR-11
     - Eight capture macros turned with their pins south need 8 x 42.0 = 336 um of row against a 235 um core, and the results and coefficient macros need the same band.
     - serious
     - Two facing rows of four turned capture macros in the north-east (168 x 45 um) with the bus register in the channel, and the results and coefficient macros unturned at the north-west end.
     - floorplan check in CI, placed layout picture
   * - DR-12
     - The switch takes 30 + 75 ps of the 350 ps cap and leaves 245 ps for the tree. A tree of this size on ASAP7 takes 260 ps (SLVT) to 300 ps (LVT), clock gates add 30 to 50 ps and the feedback read switch another 75 ps.
     - serious
     - SLVT switch and a designed SLVT trunk, clock gates and the feedback read switch at trunk taps near the root, and a trial tree on the first placement before the outline freezes.
     - clock insertion report on the trial tree and on every routed run, both modes at SS
   * - DR-13
     - A separate basis multiply per branch and four-multiply coefficient products come to about 51 real 16 x 16 multipliers at TAPS = 2, near 900 cells each, or 60,000 to 65,000 cells.
     - serious
     - Tap terms x_b(n-m) (c1 + c3 p16(n-m)), with c3 p16 formed while the separator works. This needs about 35 datapath multipliers and one cycle less latency.
     - first synthesis run, cell count per unit recorded in ``runs/`` with the TAPS choice
   * - DR-14
     - ``aclk_out`` driven from the divider at the core centre reaches its pin at 265 to 285 ps at SS, while the AXI port registers see ``aclk`` as late as 420 ps. With a 0 ps minimum input delay every AXI input misses hold by 100 to 130 ps.
     - moderate
     - ``aclk_out`` is driven from a leaf of the ``aclk`` tree beside the north pins.
     - sign-off run (hold on the ``s_axi_*`` ports, both modes at SS and FF)
   * - SR-1
     - The in-phase part of each branch is fixed at s/2. A table that follows the Chireix-compensated angle gives a branch envelope of \|s\| / (2 cos theta_c), which is r0 only for the ideal function, so compensated tables lose the constant envelope.
     - serious
     - Open. Branches formed as s (a +/- j g) would keep both, but need a second interpolated function a(p) read every cycle and a correlation engine that rebuilds p through it (plan, "Compensated tables").
     - the model test ``test_compensated_angle_keeps_constant_envelope``, a strict expected failure (a 60 degree compensated angle gives 0.707 r0); listed as open in the sign-off list
   * - SR-2
     - A register holding the enable of the scan leg of the core switch can wake at 1. The interlock then keeps both ``dclk`` legs closed and ``core_clk`` never starts, and a 0 shifted into that register stops ``core_clk`` in mid-shift.
     - serious
     - Fixed. The scan leg's gate enable is ``test_mode`` itself, with no register, and the scan leg is outside the interlock of the ``dclk`` legs.
     - ``test_mode`` (``aclk_out`` follows ``scan_clk`` alone with both converter clocks running, entered from mode A, mode B and an interrupted rate change); the four-state reset and scan shift simulations are not built yet
   * - SR-3
     - ``fb_rst_n`` asserted during a feedback record cleared the record state but left the macros with the feedback side.
     - moderate
     - Fixed. ``FB_RESET`` aborts the capture and the macros return through the normal handover. The ``fb_clk`` activity toggle has no reset, so a long ``fb_rst_n`` with ``fb_clk`` running is not taken for a stopped clock.
     - ``fb_faults`` (``fb_rst_n`` mid-record, then a capture and a read of the feedback window)
   * - SR-4
     - A negative residual delay d passed the range check, and the first products read feedback samples before the start of the record.
     - serious
     - Fixed. d is signed, n starts at max(TAPS - 1, -d), and a start is refused when no sample remains or N - 1 + d > 2047.
     - ``capture_corr`` (negative d at the limit and one beyond it)
   * - SR-5
     - A valid sample with p = 0 made j s g zero, and both branches dropped to zero.
     - moderate
     - Fixed. A valid sample with p = 0 gives x1 = j r0 and x2 = -j r0, with r0 from ``R0``.
     - ``zero_and_edges`` (valid zero samples at two ``R0`` values)
   * - SR-6
     - The 407 ps pulse check leaves no margin for the rise and fall mismatch of the switch cells in an SDF run.
     - moderate
     - Settled. The 407 ps limit applies to the zero-delay netlist run. The SDF runs reject any switching pulse shorter than the steady pulse of the selected clock and check the cells' minimum pulse widths.
     - netlist clock-switch simulation, which is not built yet

Review of the proposed compensated table
----------------------------------------

The proposed change in the plan ("Compensated outphasing table (proposed change)") was checked against the specification by working concrete cases through its formulas before the model sketch was read.
The fixes are for the next release, and a minor finding leaves the function and the limits intact but makes a stated figure, claim or check wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - The specification lists one 64 x 28 outphasing table and one 256 x 128 results macro among 20 macros.
       The change adds a second 64 x 28 (in-phase table) and a second 256 x 128 (power record), so the block holds 22 macros and its memory list no longer matches the specification.
     - serious
     - The memory list of the specification must change before the RTL of the change is written, because the plan cannot add macros on its own.
       Neither macro can be folded into an existing one. The 64-bit capture word is full, and the packed 28-bit table word leaves 1.37% of r0 against 0.5%.
     - a 22-row macro table in the CI floorplan check, not written yet
   * - CR-2
     - Cells and macros add about 1,830 um^2 (2,700 cells at 0.125 um^2, plus 88 and 1,404 um^2 of macros).
       On the frozen 246.672 x 164.430 um core (40,560 um^2) the starting utilisation becomes 57.5% against the specification's 53%.
       Held at 53%, the core grows to about 44,000 um^2 (257 x 171 um) although the outline is fixed at RTL freeze.
       The proposal states both outcomes and chooses neither, and each breaks a locked figure.
     - serious
     - Resize at the next release's own RTL freeze. The outline is sized at 53% from that release's first synthesis and the outline goals of the sign-off limits are set again with it.
       The trial placement must position both new macros, because the proposal places the power record but gives the second 64 x 28 no position.
     - outline and utilisation goals in the sign-off run and the CI floorplan check on the trial placement, neither run yet
   * - CR-3
     - The in-phase macro has no reset contents, and release 1.0 software loads only the quadrature window (0x0100 - 0x01FF).
       With the in-phase words at zero and the release 1.0 table, s = (32767, 0) gives x1 = (0, 16364) and x2 = (0, -16364), which is 0.706 r0 with x1 + x2 = 0.
       Release 1.0 gives (16383, 16364) and (16384, -16364). With power-up contents the branches are arbitrary.
     - moderate
     - Add a control bit, set by reset, that forces ha to 0x4000 (a = 1/2). Software clears it after loading the in-phase window.
       The interface specification states the bit, and the compatibility claim then holds after reset without a write to the new window.
     - testbench run ``inphase_default`` (not written yet): the release 1.0 load sequence after reset, branches against release 1.0 within one LSB, then the bit cleared with a compensated table
   * - CR-4
     - The claim that a = 1/2 gives the release 1.0 branches to within one LSB fails when x1 saturates, because release 1.0 forms x2 as s - sat16(x1) and the proposal forms x2 independently.
       With ``R0`` = 0x7FFF and the ideal table generated for it, s = (8587, 1195) gives x2 = (8782, -31654) where release 1.0 gives (8782, -31572), 82 LSB apart.
       Over the model's sweep samples the claim holds up to ``R0`` = 0x7FC0 and fails from 0x7FE0 (32 LSB).
     - minor
     - Limit the claim to tables that keep \|x1\| below full scale, which for the generated ideal table means ``R0`` up to 0x7FC0.
       No design change is needed, since the proposal's x2 is the correct mirror image.
     - model test ``test_release_table_near_full_scale`` (not written yet) at ``R0`` = 0x7FC0 and 0x7FFF
   * - CR-5
     - With a = 1/2 the proposal no longer gives x1 + x2 = s, which the present bench checks on every captured word (``capture_corr``) and in ``zero_and_edges``.
       s = (3, 0) gives x1 = (2, 23220) and x2 = (2, -23220), a sum of (4, 0), and s = (1, 1) gives a sum of (2, 2).
       A release 1.0 table therefore fails both runs although its branches stay within one LSB of release 1.0.
     - minor
     - Check the captured branches against the bit-exact model of the change and the captured p16 against the power record, and keep the x1 + x2 = s check for release 1.0 only.
       The proposal's list of changed tests names both runs.
     - ``capture_corr`` and ``zero_and_edges`` for the change (not written yet)
   * - CR-6
     - The budget says that value rounding, slope quantisation and the single rounding of each component add less than 0.01% of r0.
       One slope code is 2^-11 of full scale over an entry, so half a code leaves up to 2^-13 after the value is re-centred, or sqrt(m) 2^-13 / r0 = 0.035% of r0 where m is near 4.
       With the model's own fitter the quadrature line at address 39 holds 0.121% of r0, against 0.100% with 64 times finer value and slope, so quantisation adds 0.021% there.
     - minor
     - State about 0.05% as the bound (0.035% from the slope, the rest from the value LSB, the truncating shift of d f and the output rounding).
       The totals (0.275% and 0.140 degrees) come from the bit-exact separator and already include it, so the bench limits stay.
     - model test ``test_quantisation_share`` (not written yet), each generated line against a 64 times finer fit

Cases worked without a finding: the worked case s = (16384, 0) (x1 = (11583, 20006), rebuilt P16 of 8,188 against p16 = 4,096), s = (23170, 23170), s = (1, 0), s = 0, the largest sample (-32768, -32768) at address 4 (x1 = (-16344, -16344), the source of the quoted 0.242% in-phase share), the in-phase word format for the example law (values 0.50 to 0.82, slopes up to 108 of 2,048 codes), the one-LSB compatibility below saturation on 4 million random samples, the power record and its 4 KB window, the 18 cycles of latency with the ``R0`` and ready-flag moves, ``FB_DELAY`` (unchanged, because capture word 0 and the outputs move together), the macro power of 33.4 mW and the 57.5% arithmetic.

Answers in the compensated derivative
-------------------------------------

The change is built as the derivative ``dessiatine_comp`` (the derivative's plan and interface specification), beside release 1.0, whose rows above stand as written.
A second read of the derivative's plan found DV-01 to DV-03.
The rows below give each answer and the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - ID
     - Answer
     - Covered by
   * - CR-1
     - The memory list changes for the derivative only, which holds 22 macros (the 20 of release 1.0, the in-phase ``fakeram7_64x28`` and the power record ``fakeram_256x128``).
       Release 1.0 keeps the specification's list of 20.
     - the derivative's floorplan check (22-row macro table, places, orientations and channels) in CI, and the macros check of each sign-off configuration
   * - CR-2
     - The derivative has its own outline, a 3:2 rectangle at 53% starting utilisation sized from its own first synthesis, frozen with its RTL.
       Both new macros are placed by the trial placement.
     - outline goals in the derivative's sign-off configuration, and its floorplan check on the trial placement
   * - CR-3, DV-03
     - The in-phase enable is a register of its own (``INPHASE.enable``), cleared by ``rst_n``, which forces a = 1/2 until software sets it, and again after every core reset.
     - bench runs ``inphase_default`` (release 1.0 driver sequence, 2,048 captured branches within one LSB of release 1.0, then a compensated table with the enable set) and ``resets`` (the enable reads 0 after each reset, is set again, and the envelope is checked)
   * - CR-4
     - The one-LSB claim is limited to tables that keep abs(x1) below full scale.
     - model test ``test_release_table_near_full_scale`` (holds at ``R0`` = 0x7FC0, fails as stated at 0x7FFF)
   * - CR-5
     - Captured branches are checked against the derivative's bit-exact model and the captured p16 against the power record; the x1 + x2 = s check stays with release 1.0.
     - bench runs ``capture_corr`` and ``zero_and_edges`` of the derivative, and the workload runs
   * - CR-6
     - The quantisation bound is stated as about 0.05% of r0.
     - model test ``test_quantisation_share`` (every generated line against a 64 times finer fit, with a coarse case that fails)
   * - DV-01
     - Every sign-off input of release 1.0 stays unchanged. The derivative's RTL, bench, cases, scripts and documents are files of its own, and the model selects its separator, capture and correlation by level.
     - CI runs ``signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage`` and the release 1.0 cases check at every landing; ``make flow-current`` recomputes the 17 stage hashes of release 1.0 without running a stage
   * - DV-02
     - The power record stands where the north pin row and the register bridge keep their places, and no pin stands over a macro except ``dclk_a`` and ``dclk_b``.
     - the pin rule of the derivative's floorplan check, seen failing with a pin moved over a macro (derivative floorplan record)

Answers in the clip monitor ECO
-------------------------------

The clip monitor is built as the functional ECO ``dessiatine_eco1`` (the ECO's specification), on release 1.0's routed layout.
A read of its plan found EC-01 to EC-04.

.. list-table::
   :header-rows: 1

   * - ID
     - Answer
     - Covered by
   * - EC-01
     - The ECO starts from release 1.0's last routed ECO database before fill (``8_8_eco_hold_last.odb``), which is also ``[frozen].start``, and release 1.0's final step (blockages removed, net renames, fill) runs after it.
       That database has its free sites but no longer its blockages, which release 1.0's ECO stages removed, so the ECO stage reads the floorplan's keep-outs from release 1.0's grid database and makes them hard while it legalises.
     - the ECO stage (the ECO's run record, legalisation and keep-out lines) and the frozen check of the ECO's sign-off run
   * - EC-02
     - ``[frozen].keep`` holds ``placement``, which holds every start cell and every tree buffer in its cell and place, and leaves ``clock_tree`` out, because the six new registers are new sinks of existing leaves.
     - the frozen check of the ECO's sign-off run, and ``make clock-report BLOCK=dessiatine_eco1`` on its final layout
   * - EC-03
     - One new register joins each of six chains, shortest chains first, between two ``core_clk`` registers, so the chains hold 998 to 999 registers.
       Every new scan link is timed for shift hold at FF.
     - ``make scan-sim BLOCK=dessiatine_eco1`` on the ECO's final netlist (every chain shifted, with the length rule), and shift hold at FF in the ECO's sign-off run
   * - EC-04
     - CI runs the ECO level's lock, design, bench, mutants and coverage checks, with mutants drawn from the patched units, and the early check on its synthesised patched netlist, beside the other two levels.
     - the CI record, with the time of a clean clone

Answers in the area-recovery derivative
---------------------------------------

The area-recovery derivative ``dessiatine_dense`` (the specification "Dessiatine-DPD area-recovery derivative") builds release 1.2's function in a 3:2 outline at 65% starting utilisation.
A read of its plan found DN-01 to DN-05.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - ID
     - Answer
     - Covered by
   * - DN-01
     - The locked die area cap is 35,400 um^2.
       The outline starts at 65% (die 34,701 um^2) and was frozen only after a trial through placement, the trees, the FF hold repair and global route, which had no overflow, insertion within its limits and mode A setup at SS within 5% of the period, and called for no more room.
       The configuration holds the four frozen sizes and a die area of at least 34,700 um^2 as goals.
     - run record "Dense derivative trial" (trials 1 to 4 and the freeze), and the goals check of the level's sign-off run
   * - DN-02
     - The capture macros stand as two rows of two facing pairs in the north-east with release 1.0's 10.8 um channels.
       A 10.8 um street between the rows is the way out of the upper channels, which the north edge closes, for their wires and hold cells.
       Rows stop 2.16 um from every pin edge, so no cell stands in front of a pin.
       The level has its own floorplan check with a 20-row macro table.
     - ``make check-floorplan BLOCK=dessiatine_dense`` (``flow/check_floorplan_dense.tcl``), in CI and on the trial placement, seen failing with a capture macro moved 0.54 um; FF hold at the capture inputs in the level's sign-off run
   * - DN-03
     - The locked pending row stays ``*``.
       CI reads the function report of releases 1.0 to 1.2 and fails on any check that is not passed, unless its item stands under a row that stood at release 1.2 (``flow/ci/pending_release_1.2``), and on any other pending row that covers a released level.
     - run record "Four levels in CI", with copies that add the row ``dessiatine:bench:workload_a``, and a listed failure under ``dessiatine:design:files``, both seen failing
   * - DN-04
     - CI places a level only when the inputs of its untimed placement differ from the committed digest of its signed-off ones (``flow/ci/LEVEL.digest``), and places a level that has none.
       Every level's function and case checks run on every CI run.
     - run record "Four levels in CI", with four levels on a clean clone (1,186 s) and a copy on which a changed release 1.0 floorplan script made CI place release 1.0
   * - DN-05
     - The level patches its own copies in ``build/dense/src`` as a prerequisite of its synthesis, sign-off and CI function checks, and never reads the ECO's.
       Its synthesis stage compares the netlist with a committed digest of release 1.2's patched synthesis (``flow/dessiatine_dense/eco1_synth.digest``) and fails on any difference.
     - the synthesis stage (``SYNTH EQUAL`` in run record "Dense derivative trial", and seen failing on a netlist with one cell changed)
