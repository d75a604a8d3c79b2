Clock trees
===========

The trees are built by ``flow/lib/cts.tcl`` with the procedures in ``flow/dessiatine/clock_tree.tcl``.
The stock tree builder places SLVT buffers (``BUFx24`` root, ``BUFx12f``, ``BUFx8`` and ``BUFx4f``) with clock wires estimated on M5, without insertion delay balancing.
Around it the script does three things that the builder cannot:

* The divider register and the read gate of the feedback macro switch are taken off ``core_clk`` before the tree is built and joined to the switch output after it.
  The write gate is joined to the feedback multiplexer output in the same way.
  ``aclk`` and both macro clock legs then start on the first tree level instead of behind a leaf.
* Each feedback macro gets its own SLVT ``BUFx12f`` beside its clock pin.
  The builder had driven four macros from one ``BUFx8`` across the south edge, with 440 ps slew at the pins.
* The insertion report (``flow/reports/clock_insertion.tcl``) counts the feedback macros with the domain of the leg that clocks them, and leaves the divider register out of ``core_clk``, since its output is the ``aclk`` source.

The figures below are from ``flow/reports/clock_insertion.tcl`` at SS in ``mode_a`` with placement parasitics, on trees built on the placed database of commit ``24447d5`` (the turned-macro floorplan, before the macros were unturned).

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk max / min (ps)
     - core_clk skew (ps)
     - aclk max (ps)
     - fb_clk max / min (ps)
     - fb_clk skew (ps)
   * - Cap
     - 350
     - 80
     - 420
     - 350
     -  80
   * - Trial tree (``runs/cts_trial.rst``)
     - 849 / 351
     - 501
     - 697
     - 719 / 222
     - 525
   * - Root taps and macro buffers, scratch placement
     - 424 / 350
     - 74
     - 424
     - 315 / 205
     - 110
   * - Root taps and macro buffers, ``make cts``
     - 421 / 350
     - 71
     - 420
     - 317 / 202
     - 115

Mode B gives the same figures within 1 ps.
Before the macro buffers the feedback macros arrived at 366 to 508 ps on the read leg and 314 to 456 ps on the write leg; with them, at 350 to 366 ps and 298 to 315 ps, with 25 ps of slew at their pins at SS.
The scratch placement differs from the ``make place`` one in the divider register, which the legaliser moved off its fixed spot there, and in its timing repair, which there saw the scan ports without their bounds.
Hanging the twelve core SRAMs on their nearest register leaf was tried as well and made the latest SRAM 13 ps later (437 ps), so it was dropped.

What is left
------------

* ``core_clk`` is 71 ps over its cap at the latest sink (a capture macro) and about 50 ps over it at the latest register.
  The path is 132 ps from the ``dclk_a`` pin to the switch output (the port, two ``BUFx24`` that the builder puts on the 80 um run to the core centre, the leg gate and the combining pair), then six buffer levels.
  The designed trunk of the plan (fixed SLVT buffers on an east-west spine, routed on M5 to M7) is not built yet, and is the next step.
* ``aclk`` stands exactly at its 420 ps cap in ``mode_a`` and 0.6 ps over in ``mode_b``.
* ``fb_clk`` skew is 115 ps because the feedback registers (202 to 230 ps) are reached straight from the feedback multiplexer, while the macros wait for the switch's gate, force gate and OR, and their own buffers (298 to 317 ps).
  Delaying the register tree by about 80 ps would balance them within the 350 ps cap, but the outlying registers near the switch at the centre (up to 286 ps) would then pass the cap.

Designed trees
--------------
The core_clk tree is now built by ``flow/dessiatine/clock_tree.tcl`` itself, and every clock pin has its own buffer.
All three domains meet their insertion caps and the 80 ps skew limit at SS in both modes, on the tree database and after timing repair.

Cause of the misses
~~~~~~~~~~~~~~~~~~~

The stock tree missed the core_clk cap by 92 ps for three reasons:

* The constraints drive each input from a BUFx4 at RVT, and that cell drove the whole 80 um run from the ``dclk_a`` pin to the core centre, where the builder had put its two BUFx24.
  The pin took 45 ps, and the first buffer saw 89 ps of slew, so the leg gate's clock pin was reached at 104 ps and the switch output at 162 ps.
* Below the switch the builder used six buffer levels, with BUFx8 on the H-tree levels and clusters up to 40 um across.
  The latest register (``u_capture.u_capture_memory.bus_we``) was reached through branch points east to x = 187 um and back, and stood 43 um from its leaf buffer, which alone cost about 50 ps of wire.
* The feedback macros waited for the fb_clk mux, which also drove the 33 um run to the register tree, so the macro write leg started late against the registers.

Fix
~~~

* A BUFx24 stands beside each clock pin (``dclk_a``, ``dclk_b``, ``fb_clk`` and ``scan_clk``).
  The ``dclk`` pins are above capture macro 2, so their buffers are placed in the channel east of it.
  The leg gate's clock pin is now reached at 56 ps and the switch output at 117 ps.
* The core_clk sinks are halved at the weighted median along the longer side of their bounding box, eight times over.
  Buffers stand at the centres of the groups at depths 0, 2, 5 and 8: a BUFx24 root beside the switch, 4 and 32 BUFx24, and 256 BUFx16f leaves of about 30 flops each (293 buffers).
  An SRAM clock pin (25 fF) counts as 30 flops, so it gets a leaf of its own or nearly so.
  Four buffer levels now lie below the switch instead of six, and the latest sink is 204 ps after the switch output instead of 280 ps.
* The stock builder still builds aclk, fb_clock, scan_clk and the switch leg clocks, with their nets named in ``-clk_nets``.
  Its clock net repair is dropped, because in the first trial it cut the unbuilt core_clk net into pieces (151 buffers on three nets).
* The builder moves any buffer that drives one of its nets to the centre of that net's sinks, so the pin buffers and the root buffers are added after it has run.
  A BUFx24 beside the divider's bypass mux drives the 110 um run to the aclk tree.
* Two BUFx4f stand between the fb_clk mux and the register tree.
  They take the run off the mux, so the macro write gate is clocked 19 ps earlier, and they delay the registers by 17 ps.
* The feedback macro clock runs from the macro switch to a trunk buffer in the south between the two groups, then to a BUFx24 at the centre of each group, then to the buffer beside each macro.
  The eight macros now arrive within 1.4 ps of each other (283.7 to 285.1 ps on the write leg) instead of 301 to 310 ps.

Results
~~~~~~~

The figures are from ``flow/reports/clock_insertion.tcl`` at SS with placement parasitics, on trees built from the placed database of the current floorplan.
The stock tree figures are from the tree database (``6_cts_tree.odb``) of the committed scripts, and the designed tree figures from ``6_cts.odb`` of the new stage run, after timing repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mode
     - core_clk max / min (ps)
     - core_clk skew (ps)
     - aclk max (ps)
     - fb_clk max / min (ps)
     - fb_clk skew (ps)
   * - Cap
     -
     - 350
     - 80
     - 420
     - 350
     - 80
   * - Stock tree
     - mode_a
     - 442.1 / 348.7
     - 93.3
     - 408.2
     - 309.6 / 228.8
     - 80.8
   * - Stock tree
     - mode_b
     - 442.7 / 349.4
     - 93.3
     - 408.9
     - 309.6 / 228.8
     - 80.8
   * - Designed trees
     - mode_a
     - 320.6 / 280.3
     - 40.3
     - 352.5
     - 285.1 / 240.9
     - 44.2
   * - Designed trees
     - mode_b
     - 320.6 / 280.2
     - 40.3
     - 352.4
     - 285.1 / 240.9
     - 44.2

On the tree database before repair the figures are the same except aclk, which is 356.4 ps in both modes.
The latest core_clk sink is the clock pin of coefficient library 0 (320.6 ps), and the twelve core SRAMs arrive between 292.5 and 320.6 ps.
The feedback macros' read leg counts with core_clk at 312.7 to 314.0 ps.
The worst slew at a register clock pin is 85 ps and in the trees 113 ps (the input of the aclk tree's root), and no clock pin breaks its slew limit.

Timing at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS before / after repair (ps)
     - Setup TNS after repair (ps)
     - Hold WNS before / after repair (ps)
     - Hold buffers
     - Cell area (um^2)
   * - Stock tree
     - -70.66 / -0.13
     - -0.15
     - -218.51 / 14.46
     - 735
     - 22,705
   * - Designed trees
     - -70.11 / -0.13
     - -0.25
     - -191.90 / 15.02
     - 683
     - 22,663

Still open
~~~~~~~~~~

* Nothing is over its cap with placement parasitics.
  The routed figures are not known yet, since neither the global route, the FF hold repair nor the detailed route has been run on these trees.
* The clock-switch SDF runs, the scan shift simulation and the shift mode timing have not been run on these trees.
* The core tree is a bisection tree from the switch rather than the east-west spine of the plan, and the plan's description of the trees as built needs the figures above.
* The max slew report also lists the ``scan_en`` net and the SE pins that it drives, which are not clock pins and were not compared with the stock tree.
