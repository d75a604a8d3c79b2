Reset handshakes and feedback hand-back
=======================================

Two faults sat in RTL that every level shares, ``rtl/axi_bridge.sv`` and ``rtl/capture_ctrl.sv``.
Commit ``f27be88`` mends both in one change, so each level's layout is laid out again once.

AXI handshakes after rst_n falls
--------------------------------

The bridge took its reset only from the ``core_clk`` synchroniser (two flops) through its ``aclk`` register ``bridge_reset``, and the READY and VALID registers cleared one ``aclk`` edge after that.
AWREADY, WREADY, ARREADY and a waiting RVALID therefore stayed high for up to three ``aclk_out`` edges after ``rst_n`` fell, and a master could hand over an address and data that the reset then dropped, so its B or R response never came.

The benches of releases 1.0 and 1.1 and the ECO's bench patch now check every READY and VALID output at each ``aclk_out`` edge while ``rst_n`` is low.
On the RTL before the mend every run of both benches fails that check in the power-up reset:

.. code-block:: text

   fail run/test=zero_and_edges: BENCH FAIL, after: [2.849 ns] FAIL AXI READY or VALID high while rst_n is low
     (awready 1 wready 1 bvalid 0 arready 1 rvalid 0)

The mend gates the five outputs with ``rst_n`` and takes every handshake (AW, W, AR, B and R) from the gated outputs, so the bridge never counts a beat that the master did not see.
The new path from ``rst_n`` to the five outputs is bounded with its output delay to one ``aclk`` period in modes A and B and to one ``scan_clk`` period in shift, so every ``aclk_out`` edge that comes a period after the fall sees the outputs low.
What the fall leaves in the bridge's registers is cleared by ``bridge_reset`` within three ``aclk`` edges, and the crossing is listed with that reason in each level's configuration.

On the synthesised netlist of release 1.0 at SS, before placement:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bound
     - Output delay
     - Path
     - Slack
   * - ``mode_a``
     - 1,627.6 ps
     - 895.2 ps
     - 84.5 ps
     - +647.9 ps
   * - ``mode_b``
     - 2,034.5 ps
     - 1,119.0 ps
     - 84.5 ps
     - +831.0 ps
   * - ``shift``
     - 10,000 ps
     - 2,000 ps
     - 84.5 ps
     - +7,915.5 ps

Without its own bound the path fell under the general one-core-period bound of ``rst_n``, which the output delay alone exceeds (-186.3 ps in mode B).

Feedback macro clock stuck high
-------------------------------

``S_RETURN`` handed the macros back once ``write_leg_on``, the write leg's enable passed into ``core_clk``, read low.
The leg's clock gate passes the ``fb_clk`` pulse of the edge at which its enable falls, so an ``fb_clk`` that stopped high on that edge held ``fbmem_wclk``, and with it ``fbmem_clk``, high.
The read leg then never clocked the macros, and every read of the feedback window returned the macros' last output.

The mend closes the force gate at every hand-back, which cuts a leg left high and does nothing to a leg that is already low.
At the next capture start the force gate opens only after two ``fb_clk`` activity toggles have been seen with ``write_leg_on`` low, so the gate behind it is known to be closed.
A two-bit counter does this, cleared by the core reset and while ``write_leg_on`` is high.
Two toggles are needed because the toggle of the edge at which the enable fell can reach the core one cycle after ``write_leg_on``.
A capture started while ``fb_clk`` is stopped ends at the timeout.
It hands the macros over only where the count reached 2 before the clock stopped and no core reset has cleared it since, and then both legs are closed while the select changes.

``fb_faults`` in both benches now stops ``fb_clk`` high on each of the edges E + 1 to E + 8 after the edge E that samples the record's last word, with ``FB_DELAY`` = k mod 4, then reads the record and runs a correlation with the clock still stopped.
In the bench the write leg's enable always falls on E + 4, so that stop is the one that shows the fault:

.. list-table::
   :header-rows: 1

   * - Stop edge
     - Before the mend
     - After the mend
   * - E + 1 to E + 3
     - ``FB_TIMEOUT``, 269 core cycles after the stop, record correct
     - the same
   * - E + 4
     - ``CAP_DONE`` after 9 cycles, every feedback read 0, two FAIL lines
     - ``CAP_DONE`` without ``FB_TIMEOUT``, record and correlation correct
   * - E + 5 to E + 8
     - ``CAP_DONE``, record correct
     - the same

.. code-block:: text

   FAIL fb_clk stopped high on edge 4 after the last record sample (FB_DELAY 0): no feedback word matches the driven feedback
   FAIL fb_clk stopped high on edge 4 after the last record sample (FB_DELAY 0): record starts at fb_clk cycle 0, expected 19883

The correlation alone does not catch the fault, because the bench's reference is built from the same reads.
The test reads 46 of the 1,024 words for each stop (the first 16, both words at each macro boundary and the last 16), which keeps the run at about 2 s of wall time.

Two more steps were added after the mutation check left two new control survivors:

* ``axi`` presents a write address without its data while a second write or read address is kept valid, and AWREADY and ARREADY must stay low until the first B handshake.
  An AWREADY that ignores the full write address slice fails it.
* ``fb_faults`` stops ``fb_clk`` with the macros on the core side, pulses ``rst_n`` and starts a capture, which must never raise ``STATUS[20]``.
  A toggle count that reaches 2 without toggles fails it.

Both were seen failing on RTL copies with the mutant made by hand, and the bench's tables list the failures.

Function checks after the mend
------------------------------

With the mended RTL and the new steps, ``signoff run --only bench,mutants`` passed for releases 1.0 and 1.1: bench 17 of 17 and 18 of 18, mutants 30 of 30 over all modules at both levels and 19 of 20 in control logic, where the survivor is the correlation engine's ``S_SETUP`` match for ``order_i`` that no port can show.
Release 1.2's bench passed 18 of 18, and lock, design and coverage passed at each level on the mended RTL.
Release 1.2's patched synthesis now has 87,286 instances (87,266 cells and 20 macros), and the area-recovery derivative's synthesis equals it.

Not yet run on the mended RTL at that point: any layout, the netlist simulations and the sign-off runs of every level.

CI with three levels placed
---------------------------

The mend changes the placement inputs of releases 1.0 and 1.1, so CI places both against their committed digests until they are signed off again, and the area-recovery derivative is placed as before.
``.ci/run`` on a clean clone of ``7d062ea`` with an empty HOME, on 8 of the 15 cores of this machine (``taskset -c 7-14``) while two layout runs used the others, passed in 1,442 s:

.. code-block:: text

   PLACE dessiatine: inputs differ from flow/ci/dessiatine.digest
   PLACE dessiatine_comp: inputs differ from flow/ci/dessiatine_comp.digest
   PLACE dessiatine_dense: no digest of a signed-off placement (flow/ci/dessiatine_dense.digest)
   FUNCTION PASS dessiatine: lock n/a, design pass, bench pass, mutants pass, coverage pass (sign-off verdict PARTIAL)
   FUNCTION PASS dessiatine_comp: lock n/a, design pass, bench pass, mutants pass, coverage pass (sign-off verdict PARTIAL)
   FUNCTION PASS dessiatine_eco1: lock n/a, design pass, bench pass, mutants pass, coverage pass (sign-off verdict PARTIAL)

That is over the specification's 20 minutes while the digests of releases 1.0 and 1.1 are stale, and they are written again at sign-off.
Coverage there was 98.8% of lines and 97.6% of branches for release 1.0, and 98.9% and 98.1% for release 1.1, with mutants 30 of 30 and 19 of 20 in control logic at every level.

Layouts of the mended RTL
-------------------------

The first layouts of the mended RTL, release 1.0 and release 1.1 from ``f27be88`` and release 1.2's ECO on that release 1.0, reached their GDS with the flow as it was.
``signoff run --only timing,crossings`` on release 1.0 passed slack on 54 of 54 items and failed crossings: ``rst_n`` now reaches two ``aclk`` registers of the bridge that the synthesis left unnamed when it recoded the bridge's state machine (``_081333_`` and ``_081334_``, ``_083062_`` and ``_083063_`` in release 1.1).
Their D inputs are the bridge's next-state logic, so they belong to the listed crossing ``rst_n`` to ``u_axi_bridge.*``.
``76ceeb0`` names them in that crossing in each configuration, with the names of each level's synthesis, and ``signoff run --only crossings`` then passed on all three layouts.

The hand-off views built from those layouts then showed that both outlines had moved.
The floorplan stage sized the core from the synthesised cell area at the planned utilisation, and the mend changed the cell area, so the rounded core changed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen die (um)
     - Die of the first layouts of ``f27be88`` (um)
   * - release 1.0
     - 250.992 x 168.750 (42,354.9 um^2)
     - 251.370 x 169.020 (42,486.6 um^2)
   * - release 1.1
     - 261.522 x 175.770 (45,967.7 um^2)
     - 261.090 x 175.500 (45,821.3 um^2)

Both are outside the locked die-area goals, and a moved outline moves every pin the chip sees.
The partial run did not judge goals, and the floorplan checks only judged the aspect ratio, so neither had shown it.
``f7e31c6`` gives each level its frozen outline in ``flow/LEVEL/outline.tcl``; the stage still prints the size that the cells would now give (release 1.0 247.050 x 164.700 um of core, release 1.1 256.770 x 171.180 um) and then uses the frozen core.
The area-recovery derivative reads its frozen outline the same way.
``04657ad`` makes the floorplan checks of releases 1.0 and 1.1 compare the die and core with the frozen outline, written in each check on its own.
On the placements of the first layouts both checks fail on that item alone:

.. code-block:: text

   FAIL die is 251.370 x 169.020 um and core 247.050 x 164.700 um at 2.160 um, frozen die 250.992 x 168.750 um and core 246.672 x 164.430 um at 2.160 um
   FAIL die is 261.090 x 175.500 um and core 256.770 x 171.180 um at 2.160 um, frozen die 261.522 x 175.770 um and core 257.202 x 171.450 um at 2.160 um

On the placements of the second layouts, built from the frozen outlines, both checks pass (utilisation 55.3% and 55.1%).
The first layouts were set aside, and both levels were laid out again from the floorplan on 12 threads each, side by side.

While the views were being built, release 1.2's make and release 1.0's make hashed release 1.0's hold stage at the same time, and one read the other's half-written hash file as a changed input and started the stage again.
The stage was stopped before it wrote a database, and the hash, recomputed from unchanged inputs, was equal to the one it had replaced.
``cef5c0f`` writes every stage hash under a lock.

Release 1.0's first routed setup stage on the frozen outline
------------------------------------------------------------

Release 1.0's layout of ``f7e31c6`` reached its detailed route with 0 violations.
Its first routed setup stage read mode A setup at SS at -83.8 ps before the repair, at ``u_axi_bridge.aw_address[6]``, an AXI input path, and then could not route its changes:

.. list-table::
   :header-rows: 1

   * - Stage script
     - Repair
     - Route
   * - ``f7e31c6``
     - 84 cells changed, 23 added, 1,266 nets to route again
     - 2,533 markers after the first round, then DRT-0206 on ``s_axi_wdata[13]``: the route did not reach its north port pin
   * - ``4f3981b`` (a connectivity break destroys that net's wire and routes again)
     - the same
     - second attempt: 5,419 markers after the first round and DRT-0206 on 13 north AXI port nets; stopped
   * - ``eb10533`` (signal port nets and the cells on them left out of the setup repair)
     - 83 cells changed, 23 added, 1,256 nets to route again; mode A SS +2.2 ps
     - after one more DRT-0206 (``s_axi_wstrb[2]``), 16 rounds ended with 163 markers (58 shorts), 90 of them in x 30 to 60 um, y 150 to 169 um, the north-west corner beside the AXI pins

The cells that the repair changed in that corner are hold buffers on the AXI input paths: it swaps them to SLVT or sizes them up, and the legaliser moves the larger ones by up to 13.8 um among the bridge's cells and the AXI pins' routes.
So the routed setup repair undoes hold buffers that the hold sessions placed on the same paths, in the most crowded corner of the block.
The stage was stopped, and its database was removed so that make builds it again.

``1f14c36`` leaves the hold buffers out of the setup repair as well, so that it does not undo hold repair.
With 4,771 port nets, cells on them and hold buffers left as they are, the repair changed 69 cells, added 26 and rerouted 1,117 nets.
The route fell from 2,418 markers after the first round to 0 after the sixth, and mode A setup at SS read -16.05 ps on the stage's own extraction: one AXI input endpoint, ``u_axi_bridge.w_data[13]``, is left, whose path runs through the locked port net and hold buffers.
The chain to the GDS was started on it.
Its later setup stage, which repairs with the same limits, changed 5 cells and read -14.62 ps, so this layout will not pass the slack check, and it is not taken to sign-off.
The miss sits on AXI input paths whose port nets and hold buffers the repair may no longer change. The next attempt has to give those paths their setup at the hold stage, before the route, rather than in the routed repair.
Release 1.2's ECO has not been applied to it.

Release 1.0 laid out again with the guarded hold stage
------------------------------------------------------

Release 1.0's hold stage ran ``flow/lib/hold.tcl``, which repairs hold one mode and one corner a session and never times ``mode_a`` setup at SS.
The derivative's stage, ``flow/lib/hold_guarded.tcl``, times ``mode_a`` at SS after each session and removes the session's hold buffers from paths below the floor (run record "Guarded hold sessions").
``e66bb92`` gives release 1.0 that stage, from the same global route (``mode_a`` setup at SS +11.06 ps on global routes).

.. list-table::
   :header-rows: 1

   * - Session
     - Hold repair
     - ``mode_a`` setup at SS after the guard (global routes)
   * - ``mode_a`` FF, 10 ps
     - -24.4 to +10.0 ps in two rounds
     - -4.46 ps, 3 buffers removed, -1.99 ps
   * - ``mode_b`` FF and SS, 5 ps
     - met
     - -1.99 ps
   * - ``shift`` SS, 10 ps
     - +10.1 ps in two rounds
     - -15.13 ps, 3 buffers removed, +2.59 ps
   * - ``shift`` FF, 10 ps (first run)
     - 844 cells; the route after the repair stopped with GRT-0183 on ``net16258``, between two hold buffers at x 36 um, y 160 um, and every net was routed again
     - -81.70 ps, 196 buffers removed, -5.46 ps on ``u_datapath.u_predistorter_2.tap_rows[1][124]``, a path with no hold buffer; the guard stopped the stage (5 ps below the floor of 0)
   * - ``shift`` FF, 5 ps
     - 662 cells; the same GRT-0183 and full route
     - -83.98 ps, 77 buffers removed, -0.09 ps

The first run's miss came from the full route that follows GRT-0183, which moved the wires of paths that the session had not buffered.
A trial of the ``shift`` FF session alone with 5 ps, on the ``shift`` SS database and 12 threads, ended at -0.09 ps, and release 1.0's session list now gives that session 5 ps, as the ``mode_b`` sessions have. Shift hold at FF is repaired again on the routed layout.

The detailed route of that hold database stopped before its first round:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net net11023

``net11023`` runs from the AXI input buffer ``input11023`` to ``_080938_``. Its guides began at the place of a hold buffer that the guard had removed and had none from the driver, so the incremental route that follows ``remove_buffers`` had not routed the joined net again.
The derivative's guard had removed one buffer and routed cleanly; this one removed 83.
A new stage, ``flow/lib/hold_route.tcl``, routes every net again after the sessions with the global route stage's layer adjustment: ``mode_a`` setup at SS -0.09 ps before and +1.40 ps after, on global routes.
The derivative's chain does not include it, and its stages stay current.

The detailed route then ended with 0 violations (1,310 s). The routed stages on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - Changes
     - After
   * - setup, ``mode_a`` SS
     - -2.90 ps (5 endpoints)
     - 36 cells changed, 24 added, 512 nets rerouted, 0 markers
     - -11.23 ps on ``u_datapath.u_predistorter_2.tap_rows[1][91]``; the AXI inputs +14.5 ps
   * - hold, ``mode_a`` and ``mode_b`` FF
     - +2.07 ps
     - 3 cells added
     - +5.09 ps
   * - hold, ``shift`` SS
     - -135.71 ps
     - 30 cells added, 585 nets rerouted
     - +5.38 ps
   * - setup, ``mode_a`` SS
     - -11.23 ps
     - 3 cells changed
     - +0.30 ps
   * - hold, ``shift`` FF
     - -42.21 ps
     - 103 cells added, 1,117 nets rerouted
     - +2.17 ps

``signoff run --only timing`` on that layout passed 53 of 54 slack items. ``mode_a`` setup at SS missed by 12.78 ps on one endpoint, ``u_reset_sync_core.u_sync.q`` to ``u_capture.u_capture_memory.bus_ce[4]``, and five of the path's cells were hold buffers that the last stage, the ``shift`` FF hold stage, had put on the reset synchroniser's output.
The derivative ends its chain with a setup stage after that one, and ``9ef2ce0`` gives every level that stage, and starts release 1.2's ECO from its database.
On release 1.0 it read the same -12.78 ps on its own extraction, changed 10 cells, rerouted 168 nets to 0 markers and left +1.66 ps.

The next ``signoff run --only timing`` passed that path and failed ``shift`` hold at FF by 0.46 ps on one endpoint, ``u_axi_bridge.bridge_reset``, fed from the same synchroniser: the setup stage had made two of the net's inverters SLVT.
``6e54348`` repairs ``shift`` hold at FF once more after the last setup stage, in every level but the derivative, whose chain was signed off without it.
On release 1.0 the stage found 2 endpoints below its 5 ps margin, added 2 buffers on their own branches, rerouted 28 nets to 0 markers and left +5.01 ps.

Release 1.0 signed off again
----------------------------

The hand-off views of that layout were written again (``b1bd810``): the SDC slack comparison passed, the pin file is unchanged, the LEF's obstructions follow the new routes, and each Liberty view gains the ``rst_n`` arcs to the five READY and VALID outputs.
``signoff run --only timing --record`` renewed its timing rows (``966c4cf``): setup +1.665 ps, hold +5.091 ps, 45 exceptions.

At ``966c4cf``, side by side with ``-j 7`` each:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff THREADS=12 SIGNOFF_FLAGS="-j 7"`` (``--record``)
     - SIGNOFF PASS, 29 passed; netlist simulations and own reports pass
     - 2,790 s
   * - ``signoff run signoff/dessiatine.toml --release -j 7 --out build/signoff/dessiatine-release``
     - SIGNOFF PASS, 30 passed
     - 2,585 s

Figures of the full run: setup at SS +1.7, +176.6 and +222.7 ps (mode A, mode B, shift); hold at SS, TT and FF +28.3, +13.8 and +5.1 ps in modes A and B, +22.3, +13.6 and +5.1 ps in shift.
The worst slew is 283.1 ps against 320 ps, and clock pins see 49.4 ps.
Static IR drop is 1.58% on VDD and 1.64% on VSS, and the power is 126.7 mW. Both are estimates, since the SRAM views are typical only.
It has 94,032 placed cells (87,373 synthesised), 2.2% of them SLVT, at 56.9% utilisation in the frozen outline. Lines are 98.8% covered and branches 97.6%. Mutants: 100%, and 95% in control logic.
Insertion at SS in mode A is 300.2 ps for ``core_clk`` (skew 43.0 ps), 355.0 ps for ``aclk`` (5.4) and 263.5 ps for ``fb_clk`` (51.0); mode B is 305.3 and 360.2 ps.
The scan runs show 8 chains of 997 to 998 registers with 0 wrong bits. The clock switch passes 16 of 16 offsets with zero delay and with SDF at SS, TT and FF (shortest switching low pulse 409, 407 and 407 ps). The four-state reset passes on RTL and netlist, and the 11 hand-off files are equal.
``--record`` renewed the rows for cell area, power, synthesised cells and wire length (``b8c8b42``), and ``make ci-digest`` wrote release 1.0's placement digest.

Release 1.2 on release 1.0's new layout
---------------------------------------

``make gds BLOCK=dessiatine_eco1 THREADS=12`` applied the ECO to release 1.0's layout of ``6e54348``: the patch stage changed no start cell (99,691 checked), made 117 cells new or changed and routed 1,283 nets again, and the shift hold stage followed (the runs below count 119 cells added and 1,191 nets rerouted against the start).
Its hand-off views were written again (``b103e43``; SDC comparison passed, pin file unchanged), and ``signoff run --only timing --record`` renewed its timing rows: setup +1.664 ps, hold +4.0 ps.

The first ``make signoff`` and ``--release`` runs on it, side by side, failed one item each, and every other check passed (29 and 30):

.. code-block:: text

   FAIL  goals        16 of 17 items passed, 0 s
           fail cells_resized: 10 (at most 0)

The configuration's frozen start was still ``8_6_eco_hold_shift_ff.odb``, so the check counted the 10 cells that release 1.0's own last setup stage resizes.
``e90893f`` moves the start to ``8_8_eco_hold_last.odb``, where the ECO now starts, and both runs were started again.

At ``e90893f``, side by side with ``-j 7`` each:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff BLOCK=dessiatine_eco1 THREADS=12 SIGNOFF_FLAGS="-j 7"`` (``--record``)
     - SIGNOFF PASS, 30 passed; netlist simulations and own reports pass
     - 2,367 s
   * - ``signoff run signoff/dessiatine_eco1.toml --release -j 7 --out build/signoff/dessiatine_eco1-release``
     - SIGNOFF PASS, 31 passed
     - 1,960 s

Figures of the full run: setup at SS +1.7, +176.6 and +223.0 ps (mode A, mode B, shift); hold at SS, TT and FF +28.4, +13.8 and +4.0 ps in modes A and B, +22.5, +13.7 and +4.0 ps in shift, the FF figure at the correlation results macro's write data in every mode.
The frozen check finds no port, pin, pin order, outline or placement change, and the goals count 0 cells moved, removed or resized, 117 added and 1,063 nets rerouted.
The worst slew is 283.1 ps against 320 ps.
Static IR drop is 1.58% on VDD and 1.64% on VSS, and the power is 126.7 mW. Both are estimates, since the SRAM views are typical only.
It has 94,149 placed cells (87,266 synthesised), 2.2% of them SLVT, at 56.9% utilisation. Lines are 98.8% covered and branches 97.6%. Mutants: 100%, and 95% in control logic.
Insertion at SS in mode A is 300.5 ps for ``core_clk`` (skew 43.3 ps), 355.1 ps for ``aclk`` (5.3) and 263.5 ps for ``fb_clk`` (51.0); mode B is 305.3 and 359.9 ps.
The scan runs show 8 chains of 997 to 998 registers (7,983) with 0 wrong bits. The clock switch passes 16 of 16 offsets with zero delay and with SDF at SS, TT and FF. The four-state reset passes on RTL and netlist, and the 11 hand-off files are equal.
``--record`` renewed the rows for cell area, power, synthesised cells and wire length, and the release run compared all 17 record items with the committed rows and passed them.

Release 1.1 signed off again
----------------------------

Release 1.1's layout of ``f7e31c6`` routed with 0 violations, and its routed repair stages ran without a route stop (mode A SS +3.5 ps after the last one).
Its hand-off views were written again (``cd3d538``): the pin file is unchanged, the LEF's obstructions follow the new routes, and each Liberty view gains the ``rst_n`` arcs to the five READY and VALID outputs. The SDC slack comparison passed.
``signoff run --only timing --record`` renewed its timing rows (``8fb8ecb``): 45 exceptions, since the ``rst_n`` bound adds three.

The first full run at ``8fb8ecb`` failed ``gatesim`` on one item.
The gate-level rate switch run of seed 2 came up in mode B, and the bench counted the power-up change to mode A as one of its five rate changes:

.. code-block:: text

   [125.831 ns] the switch came up in mode B
   [4456.217 ns] FAIL 6 core_clk stops for five rate changes

Release 1.0's bench has the same count, listed in the README, and release 1.2's copy counts from the end of power-up.
``079ab7f`` makes release 1.1's run file count the same way.
Every other item of that run that had finished had passed.

At ``079ab7f``, side by side with ``-j 7`` each:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``make signoff BLOCK=dessiatine_comp THREADS=12 SIGNOFF_FLAGS="-j 7"`` (``--record``)
     - SIGNOFF PASS, 29 passed; netlist simulations and own reports pass
     - 3,709 s
   * - ``signoff run signoff/dessiatine_comp.toml --release -j 7 --out build/signoff/dessiatine_comp-release``
     - SIGNOFF PASS, 30 passed
     - 3,496 s

Figures of the full run: setup at SS +3.5, +200.9 and +325.5 ps (mode A, mode B, shift); hold at SS, TT and FF +25.2, +13.9 and +3.6 ps in modes A and B, +5.2, +4.1 and +3.6 ps in shift.
The worst slew is 286.2 ps against 320 ps, and clock pins see 46.9 ps.
Static IR drop is 2.12% on VDD and 2.23% on VSS, and the power is 135.1 mW. Both are estimates, since the SRAM views are typical only.
It has 96,728 placed cells (89,655 synthesised), 2.1% of them SLVT, at 56.6% utilisation in the frozen outline. Lines are 98.9% covered and branches 98.1%. Mutants: 100%, and 95% in control logic.
Insertion at SS in mode A is 325.9 ps for ``core_clk`` (skew 54.6 ps), 350.9 ps for ``aclk`` (8.5) and 278.7 ps for ``fb_clk`` (69.1); mode B is 333.0 and 357.9 ps.
The scan runs show 8 chains of 1,051 to 1,052 registers with 0 wrong bits. The clock switch passes 16 of 16 offsets with zero delay and with SDF at SS, TT and FF. The four-state reset passes on RTL and netlist, and the 11 hand-off files are equal.
``--record`` renewed the rows for cell area, power, synthesised cells and wire length, each within 2% of the rows that the release run compared.
