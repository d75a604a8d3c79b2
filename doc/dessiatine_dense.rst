Dessiatine-DPD area-recovery derivative
=======================================

Release 1.3 (level ``dessiatine_dense``) builds exactly the function of release 1.2, release 1.0's RTL with the clip monitor and ``ID[7:0]`` = 0x02, in a smaller 3:2 outline.
Its die is 227.070 x 152.820 um (34,701 um^2), 18.1% less than release 1.0's 42,355 um^2.
The change is physical only, so no RTL, testbench, case or constraint file changes.
The synthesis is release 1.2's cell for cell, and the outline, macro positions, pins and supply feed points are new.

This document is the derivative's specification and implementation plan.
Where it is silent, the clip monitor ECO specification ("Dessiatine-DPD clip monitor ECO") and release 1.0's plan and interface specification apply.
Figures read from the layout come from the floorplan stage's log and from its databases (``build/dense/flow/2_floorplan.odb`` and ``3_pdn.odb``).

Kept from release 1.2
---------------------

* Function, registers, ``ID`` (0x4450_0202 at TAPS = 2), ports, clocks, the modes ``mode_a``, ``mode_b`` and ``shift``, and the constraint files.
* Port budgets, the uncertainties (3% of each period for setup, 10 ps for hold), the 3% IR drop limit and M7 as the top routing layer, all held by the locked limits.
* One sample per core cycle, a latency of at most 20 core cycles (17 measured), and the ceiling of 100,000 cells.
* The bench, its twelve runs, the cases of release 1.0 and of the ECO, and the clip model. The ``clip`` run covers mode A and, after a rate change, mode B.
* The mutants and coverage checks, drawn from the four modules that the ECO patches.
* Release 1.0's clock source cells, its designed ``core_clk`` tree and stock trees, its power grid design, and its synthesis script and settings.

Sources and synthesis
~~~~~~~~~~~~~~~~~~~~~

Make writes the level's patched copies of the RTL and bench into ``build/dense/src`` by the ECO's rule, which fails and leaves no copy when a patch no longer applies.
The copies are a prerequisite of the level's synthesis, sign-off and CI function checks.
The level never reads or writes the ECO's copies in ``build/eco1/src``, because another make can be remaking them at the same time.

The synthesis stage checks its netlist with ``flow/dessiatine_dense/synth_digest.py`` against a committed digest of release 1.2's patched synthesis.
The digest holds the netlist's SHA-256, its instance count and a SHA-256 of the sorted list of module, instance and cell.
The count is 87,286, which is the 87,266 cells of release 1.2's patched synthesis and the 20 macros.
A netlist that differs in any of the three is moved aside and the stage fails, so no layout is built from other cells.

Changed from release 1.2
------------------------

* The outline, sized again from the same cells and macros (see Outline).
* The macro positions and pins, on a floorplan designed for the new core (see Floorplan).
* The feed points of the IR analysis (``[power] sources``), derived from the outline (see Power grid and feed points).
* Port timing, only as far as the pins move. The budgets are unchanged.

Outline
-------

The core is sized from the cells of the synthesised netlist and the 20 macros at 65% starting utilisation and 3:2, with the long side east-west, and rounded to whole rows (0.270 um) and sites (0.054 um).
The floorplan stage prints the result on its ``OUTLINE`` line.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Cells and macros (floorplan log)
     - 10,837 and 10,702 um^2 (macros of 8 x 702.2, 8 x 361.2, 2 x 351.1, 1,404.5 and 87.8 um^2)
   * - Core at 65%, (10,837 + 10,702) / 0.65
     - 33,137 um^2
   * - Rows, sqrt(33,137 / 1.5) / 0.270 = 550.5, and sites, 148.500 x 1.5 / 0.054
     - 550 rows by 4,125 sites, 222.750 x 148.500 um, aspect 1.500
   * - Core and starting utilisation
     - 33,078 um^2, 65.1%
   * - Die with release 1.0's 2.16 um margin
     - 227.070 x 152.820 um, 34,701 um^2

The locked limits cap the die at 35,400 um^2, which leaves 699 um^2 of room, and the aspect at 1.49 to 1.51.
The outline was to freeze only after a trial through placement, the clock trees, global route and the FF hold stage that shows:

* no global route overflow,
* insertion within 350 ps for ``core_clk``, 420 ps for ``aclk`` and 350 ps for ``fb_clk``, with skew within 80 ps,
* mode A setup at SS within 5% of the period, so no worse than -41 ps.

More room would have grown it by whole rows and sites up to 35,400 um^2, at most 555 rows by 4,163 sites at 3:2 (die 229.122 x 154.170 um, 35,324 um^2), with the cause recorded.
The trial met the three criteria and called for no room (run record "Dense derivative trial"), so the outline is frozen as above.
Sign-off holds its four sizes as goals and the die area as a goal of at least 34,700 um^2.

Floorplan
---------

Release 1.0's floorplan cannot simply be scaled, because its north edge is full.
From the west corner of release 1.0's core, the results macro, its pin channel and the coefficient libraries take 31.5 um, the 142 north pins stand 1 um clear of the macros on each side over 36.0 um (0.256 um apart), and the capture row of four facing pairs with 10.8 um channels takes the other 177.1 um (the plan, section Macro placement).
The two macro groups alone need 208.6 um of the 222.75 um core, which would leave 12.1 um for the 142 pins after their 1 um clearances, 0.086 um a pin, against 0.480 um in the derivative.

Positions are from the floorplan database, in um from the lower-left corner of the core.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower-left corners (x, y), MY with pins east and R0 with pins west
   * - Capture 0 to 3 (upper row) and 4 to 7 (lower row)
     - MY at x = 134.19 + 44.28 i, R0 at x = 161.73 + 44.28 i, y = 106.464 (upper) and 53.664 (lower)
   * - Results
     - MY at (0, 64.464), flush with the north-west corner
   * - Coefficient libraries 1 and 2
     - MY at (23.166, 106.464) and (23.166, 64.32), 0.144 um apart
   * - Outphasing table
     - MY at (0, 51.984), flush with the west edge
   * - Feedback 0 to 7
     - MY at x = 0, 39.96, 142.83 and 182.79, R0 23.22 um east of each, flush with the south edge

* The capture macros stand flush with the north and east edges, from x = 134.19 to 222.73.
  Each pair keeps release 1.0's 10.8 um channel (10.82 um after rounding to sites).
  In release 1.0 these channels held the capture bus registers, the read multiplexer and most of the mode A FF hold buffers, and a wider keep-out there overflowed global route (run record "Tree, global route and detailed route", section Hold at FF).
* The upper row's channels are closed by the north edge, so a 10.8 um street between the rows (y = 95.664 to 106.464) is their way out for wires and hold cells.
  It has no blockage and keeps 24 full rows (6.48 um) between the row cut-backs.
* The results macro and the libraries stand as in release 1.0, with the 6.45 um channel for the results macro's pins.
* The outphasing table stands 6.48 um below the results macro (12 um in release 1.0), because only 42.9 um of the west edge lie between the results macro and the west feedback group for the table and the 34 sample pins.
* The feedback groups stand at the south corners, 62.9 um apart (86.8 um in release 1.0), and the ``fb_*`` pins and the feedback front end stand between them.
* The data flow runs west to east through the centre band, from the sample pins below the table to the branch pins, which face 32.1 um of east edge between the east feedback group and the lower capture row.
* Release 1.0's clock script puts the 14 clock source cells on the row through the core centre (die x 107.5 to 118.3 at y 76.41), clear of every macro.

Pins
~~~~

Pin positions are in die coordinates, from the floorplan database.
Release 1.0's floorplan script set 0.864 um on the west, 1.080 um on the east and 0.768 um on the south, and spread the north pins about 0.256 um apart.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins, in order
     - Count
     - Layer and pitch
     - Position (um)
   * - West
     - ``in_valid``, ``in_frame``, ``in_i``, ``in_q``, north to south
     - 34
     - M4, 0.768 um
     - y 26.796 to 52.140, below the table
   * - East
     - ``out_valid``, ``out_frame``, ``out1_i``, ``out1_q``, ``out2_i``, ``out2_q``, north to south
     - 66
     - M4, 0.432 um
     - y 25.740 to 53.820, between the east feedback group and the lower capture row
   * - South
     - ``fb_i0``, ``fb_q0``, ``fb_valid``, ``fb_clk``, ``fb_rst_n``, ``fb_i1``, ``fb_q1``, west to east
     - 67
     - M5, 0.768 um
     - x 88.188 to 138.876, ``fb_clk`` at 113.532
   * - North
     - ``s_axi_*``, ``irq``, ``aclk_out``, ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]``, west to east
     - 142
     - M5, 0.480 um
     - x 34.668 to 102.348, from 1 um east of the libraries
   * - North
     - ``dclk_a``, ``dclk_b``
     - 2
     - M5, 0.960 um
     - x 113.052 and 114.012, at the middle of the edge

The ``dclk`` pins now stand over free core between the bridge pins and the capture rows, where release 1.0 had them over its capture row (x 125.0 and 126.0).
No pin stands beside or over a macro, because port buffers cannot be legalised there.

Densities
~~~~~~~~~

The placeable area is the area of the rows in the floorplan database.
Rows stop 2.16 um short of a macro's east and west edges, where every kit macro pin stands, and 1.08 um short of its north and south edges.
The row cut is then the keep-out in front of the pins in every stage, so there are no pin strips (run record "Dense derivative trial", sections The row halo and The strips).
The results channel and the four feedback channels keep release 1.0's soft blockages, and the capture street has none.

Release 1.0's figures come from its floorplan log (10,824 um^2 of synthesised cells, 27,301 um^2 of rows on a core of 40,560 um^2) and its sign-off cell report (12,216 um^2 of placed cells, about 12,400 um^2 with its taps).
The derivative's placed figure is that of trial 4 after the hold stage (23,069 um^2 of cells, taps and macros).

.. list-table::
   :header-rows: 1

   * - Area
     - um^2
     - Synthesised cells, 10,837 um^2
     - Placed cells and taps, 12,367 um^2
   * - Core less macros
     - 22,377
     - 48.4% (36.3% in release 1.0)
     - 55.3% (41.5% in release 1.0)
   * - Rows
     - 19,892
     - 54.5% (39.6% in release 1.0)
     - 62.2% (45.3% in release 1.0)
   * - Rows outside the soft channel blockages
     - 19,528
     - 55.5%
     - 63.3%

The rows lose 2,485 um^2 of the free core to the halos and to rounding at row ends, and 364 um^2 of them lie under the soft blockages of the results and feedback channels.
The 4,880 taps and end caps (142 um^2) stand on these rows.

The placement density is set to 0.66 (0.62 in release 1.0), just above the 63% of the open rows that the placed cells take.
The placed utilisation limit, cells and macros over the core, is 0.74 (0.62 in release 1.0).
The start is 65.1%, and trial 4 stood at 69.7% after the hold stage.

Power grid and feed points
--------------------------

The grid is release 1.0's design (the plan, section Power grid) on the new core.
The grid database holds 20 VDD and 21 VSS straps on M9 and 14 of each net on M8 (23 and 15 in release 1.0).
The chip grid of the integration notes (section Chip grid landing) is kept, a VDD and a VSS strap every 43.2 um, landing on every M9 strap of its own net.
``signoff/power_sources_dense.py`` reads the core size from the outline goals of the configuration and writes the feed points below.

.. list-table::
   :header-rows: 1

   * - Net
     - Chip straps at die y (um)
     - Block M9 straps at die x (um)
     - Feed points
   * - VDD
     - 12.96, 56.16, 99.36, 142.56
     - 9.16 + 10.8 k, k = 0 to 19
     - 4 x 20 = 80
   * - VSS
     - 34.56, 77.76, 120.96
     - 6.16 + 10.8 k, k = 0 to 20
     - 3 x 21 = 63

The core ends at die y 150.66, so the shorter core keeps three VSS rows of feed points instead of four.
The north macros (the upper capture row and the top of the results macro and libraries) then get no VSS row over them, and their current travels up to 30 um south to the row at y 120.96.
IR drop is expected near 2% against the 3% limit (1.58% on VDD and 1.64% on VSS in release 1.2).
The level's ir check measures it, and the margin left to the chip grid is then given in the integration notes.

Timing, clocks and scan
-----------------------

Timing is signed off on the sign-off extraction with 5% OCV and 3% setup uncertainty, as for release 1.2.
Mode A at SS is the tight case, +3.4 ps in release 1.0 and +2.2 ps in release 1.2, at the tap registers of branch 1's predistorter.
Shift hold at FF (+0.6 ps in release 1.2) must hold on every scan link.
Insertion, skew, clock-pin slew, the SLVT share and the scan chains are judged by the project's reports (clock report, cell report and scan shift run).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
   * - Setup at SS in ``mode_a``, ``mode_b`` and ``shift`` at least 0
     - +2.2, +183.5 and +638.7 ps
   * - Hold at SS, TT and FF at least 0, ``shift`` included
     - functional +5.3 ps, ``shift`` +0.6 ps at FF
   * - SLVT at most 28% of cells
     - 2.5% in release 1.0
   * - Insertion at SS in both modes within 350 ps for ``core_clk``, 420 ps for ``aclk`` and 350 ps for ``fb_clk``, skew within 80 ps
     - mode A 339.7 ps (skew 62.0), 346.0 and 280.1 ps
   * - Clock-pin slew at most 60 ps at TT
     - 50.5 ps in release 1.0
   * - Eight scan chains within two registers of each other
     - 998 to 999 registers
   * - Static IR drop within 3% per rail
     - 1.58% and 1.64%
   * - DRC, LVS, routing on M1 to M7
     - clean

Hand-off and CI
---------------

``make handoff`` writes the LEF with the new outline and pins, the pin order and the nine Liberty views from the final layout, and ``make handoff-update`` copies them into ``handoff/dense``.
The derivative keeps the design name ``dessiatine``, so the files keep release 1.0's names.

CI adds the level's lock and function checks, its untimed placement with its floorplan check (``flow/check_floorplan_dense.tcl``, which holds the placed design to the tables above) and its early check.
CI places only levels whose placement inputs differ from the signed-off ones.
