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
     - An ``fb_clk`` activity monitor with a 256-cycle timeout aborts the capture with ``FB_TIMEOUT``, forces the feedback leg off after its clock gate and returns the macros. Feedback window reads get SLVERR while the feedback side owns the macros.
     - ``fb_faults`` (``fb_clk`` stopped low and stopped high mid-record, then a correlation and a read of the feedback window)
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
