Restart from placement
======================

The sign-off run on the closure layout (below, and ``runs/signoff.rst``) left shift hold, the slew of one ``scan_en`` branch and one ``fb_clock`` leaf open, and the SDF clock-switch runs failing.
Each cause was found on that layout's database and extraction, and the fixes went into one run that restarted from placement on the flow of ``1e28ecf``, with 12 threads.
Two ECO stages were added while it ran (``af1e939``, ``8a31518``), each after a figure that the stage before it left short, and the run was continued from the stage that changed.

Causes and fixes
----------------

* ``scan_en`` branch slew.
  With the sign-off command's SS extraction read into OpenROAD, the miss reproduced exactly (``u_capture.u_corr_results.macro_wdata[119]$_DFFE_PP_/SE``, 451.2 ps), so it was not a difference in parasitics between the tools.
  The branch was one BUFx24 (``wire11518``) driving 93 scan-enable pins in a patch of about 23 x 20 um, 38 ps of slew at its output.
  Its routed net had 7,475 ohm of resistance over 16.9 fF of wire, about 75 ohm/um, with the wire threaded through the loads, while the repair at placement estimates about 32 ohm/um and saw the net within the limit.
  The repair after the ECO setup session saw the same estimate, not the extracted net.
  Placement now cuts every net of the ``scan_en`` and ``test_mode`` trees with more than 24 loads into groups of nearby loads, halving along the longer side, with a BUFx4f at the centre of each group (446 buffers).
* ``fb_clock`` leaf.
  The stock tree builder placed the leaf ``clkbuf_4_10__f_fb_clock`` on its H-tree grid 55 um south of its seven sinks (the feedback front end's activity and start registers and three lockup latches).
  The tree script now moves a stock leaf buffer to the centre of its sinks when it stands more than 20 um from it.
  Two leaves moved, by 71.0 and 29.1 um.
* Shift hold.
  The hold sessions in ``shift`` now time the registers behind the scan leg's clock gate (``flow/lib/shift_view.tcl``), and an ECO stage repairs shift hold at SS on the routed wires.
  In the SS session one call of the hold repair stopped at -110.7 ps with RSZ-0064 after 103 buffers, and a second call on the same database reached +10.0 ps with 191 more, so the ECO hold stages now call it up to three times.
  The hold sessions still call it once.
* ECO port buffer.
  The ECO setup stage added a second buffer at the ``scan_en`` and ``test_mode`` pins, because its test for a pin that drives its loads was always true once placement had buffered it.
  A pin now counts as buffered when it drives at most four buffers.
* SDF clock-switch runs.
  The testbench started the clocks at time zero, while ``scan_en`` reached the SE pins of the cut through ten buffers 0.72 to 1.03 ns later at SS.
  A scan register clocked with SE unknown loads X, and the switch interlock (``u_clock_switch.open_a``) or the divider toggle kept it, so ``core_clk`` or ``aclk`` stayed X.
  The timed runs now hold the clocks low for 5 ns, and the cut reports when the register inputs settle (1,027.8 ps at SS), which must come before the clocks start.
  The SDF is now written from the sign-off command's extraction instead of placement wire estimates.
* ECO route of a port net.
  The first try of the ECO setup stage stopped with DRT-0206 (``checkConnectivity break, net s_axi_wdata[30]``).
  The net had been rerouted only because a hold buffer on it stood beside a resized cell, and the router left its port pin unconnected.
  Port nets are now rerouted only when their own pins change (``730389a``), and the stage then routed clean.
* Setup after detailed route.
  The ECO setup stage read -93.8 ps at SS at ``u_axi_bridge.aw_address[10]``.
  The shift FF hold session had put 988 buffers on the capture paths from the AXI inputs, which also carry the mode A input paths at ``aclk``, and a shift session does not see mode A setup.
  The stage repaired it by sizing (70 cells) to +3.4 ps, but after routing one predistorter tap register read -0.66 ps, so a second setup stage now closes the chain (``af1e939``), which ended at +3.36 ps.
* Shift hold at FF.
  The sign-off command's timing checks on the layout of ``af1e939`` (``--only slack,clocks,electrical``) passed every item except shift hold at FF, -1.3 ps at two feedback macro enables (``u_capture.u_fb_frontend.mem_ce[5]`` to ``g_macro[5]`` ``ce_in``).
  A shift hold stage at FF now ends the chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 4 min
     - 446 ``scan_en`` and ``test_mode`` leaf buffers, -3.7 ps at SS
   * - Trees
     - 14 min
     - two ``fb_clock`` leaf buffers moved, by 71.0 and 29.1 um
   * - Global route
     - 15 min
     - +9.75 ps with the 12 ps margin, no overflow
   * - Hold sessions
     - 11 min
     - ``mode_a`` FF -27.3 to -12.6 ps (1,528 buffers), ``mode_b`` FF -63.3 to +5.7 (36), ``mode_b`` SS +27.8, ``shift`` SS -224.4 to -110.7 (103, stopped with RSZ-0064), ``shift`` FF -99.1 to -4.0 (988)
   * - Detailed route
     - 32 min
     - no marker
   * - ECO setup, SS
     - 23 min
     - -93.80 to -0.66 ps
   * - ECO hold, FF, ``mode_a`` and ``mode_b``
     - 3 min each
     - +5.30 ps, nothing to repair
   * - ECO hold, SS, ``shift``
     - 20 min
     - -3.82 to +5.10 ps, 8 buffers
   * - ECO setup, SS, second
     - 19 min
     - -0.66 to +3.36 ps
   * - ECO hold, FF, ``shift``
     - 22 min
     - -1.30 to +5.19 ps, 3 buffers

Every ECO route ended with no marker.
The slacks in this table are OpenROAD's on its own extraction (OpenRCX), one mode and corner a session.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Closure layout (``3e34754``)
     - This layout (``8a31518``)
     - State
   * - Setup, mode A at SS
     - +3.5 ps
     - +3.4 ps
     - met
   * - Hold, mode A (SS, TT, FF)
     - +28.2, +14.5, +5.2 ps
     - +27.8, +13.8, +5.3 ps
     - met
   * - Hold, mode B (SS, TT, FF)
     - +28.2, +14.5, +5.2 ps
     - +27.8, +13.8, +5.3 ps
     - met
   * - Setup, shift at SS
     - +625.3 ps
     - +638.9 ps
     - met
   * - Hold, shift (SS, TT, FF)
     - -192.2, -160.8, -142.9 ps
     - +10.7, +5.5, +0.7 ps
     - met
   * - Electrical
     - 57 to 76 scan-enable pins at up to 451 ps (SS) and 487 ps (FF) against 320 ps
     - no pin over, worst 286.5 ps at SS
     - met
   * - Clock-pin slew at TT
     - 69.7 ps on 5 of 8,085 pins
     - 50.5 ps, no pin over 60 ps
     - met
   * - Rebuilt hand-off views
     - INF against INF in two shift views (tool row)
     - 11 of 11 equal, no INF
     - met
   * - SDF clock-switch runs
     - SS 6 of 16 offsets, TT 7 of 16
     - zero delay, SS, TT and FF 16 of 16 each
     - met

The figures of this layout come from its ``make signoff`` run at ``2eceb4e`` (``runs/signoff.rst``).

Not checked or left as is
-------------------------

* The hold sessions still call the hold repair once, so the ``shift`` SS session stopped at -110.7 ps and left the rest to the FF session and the ECO stages.
  A later run should loop there as the ECO stages now do.
* The shift hold sessions add delay to the AXI input paths that mode A times at ``aclk`` without seeing mode A setup, which cost 94 ps of setup there until the ECO setup stage sized it back.
* The last ECO stage ran after the sign-off command's checks of ``af1e939``, so its own effect on the other modes is known only from the full sign-off run.
