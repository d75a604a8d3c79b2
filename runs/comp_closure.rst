Derivative closure: the shift hold stage under the north pins
=============================================================

The derivative's first run to the GDS stopped in its ``shift`` SS hold stage on a router connectivity break (DRT-0206) at an AXI port net under the north pins (see the guarded hold record).
This record gives the two changes to the derivative's ECO stages that followed, the scratch runs behind them, and the run of the chain to the GDS with them.
Release 1.0's stages keep ``flow/lib/eco.tcl``, and ``make flow-current`` shows all 17 of its stages current after both changes.

What the stop showed
--------------------

In the failed stage the repair put 41 hold buffers on AXI port nets, at the pins' side of each port buffer, so the incremental route had to reach port pins that stand at a 0.166 um pitch on M5.
The DRT-0206 retry (destroying the broken net's wire and routing again) broke 22 AXI port nets in its one trial.

Port nets kept out of the hold repair
-------------------------------------

``flow/lib/eco_comp.tcl`` marks every port net do-not-touch in the database around ``repair_timing -hold``, so that hold buffers go behind the port buffers, and clears the marks after the repair.
The retry was dropped.
OpenSTA's ``get_nets -of_objects`` refuses ports (STA-0100, seen in a scratch run), so the script marks the nets through the database (``dbNet setDoNotTouch``).

A scratch session on the old ``mode_b`` ECO database (``shift`` at SS, placement parasitics, 3 threads) compared each port net's pins before and after the repair:

.. list-table::
   :header-rows: 1

   * - Port nets marked
     - Hold before (ps)
     - Buffers added
     - Hold after (ps)
     - Port nets whose pins changed
   * - 311
     - -171.2
     - 56
     - +5.1
     - 0

The first version of that comparison also counted a port net as changed when one of its cells was named ``hold*``, which hold buffers from the earlier stages are, and so reported 172; the pin-by-pin comparison above replaced it.

Incremental route still broke
-----------------------------

The full ``shift`` SS stage with this script, run on the same old database in a scratch folder with 3 threads, added 42 hold buffers (44 endpoints at -127.55 ps before) and routed 737 nets again.
Its first pass ended with 886 violations, and after the repair rounds the router reported two port nets with a pin not reached, ``s_axi_wdata[8]`` and ``s_axi_bvalid``, and stopped with DRT-0206.
Neither net had changed: ``s_axi_wdata[8]`` runs from its pin to the hold buffer ``hold15842`` at (66.3, 169.0) um and ``s_axi_bvalid`` from ``output10367`` at (64.1, 165.2) um to its pin.
So the router's repair rounds ripped up wires of untouched port nets beside the new cells and could not reach their pins again.
The main detailed route, which routed every net together on almost the same placement, ended with 0 violations.

Full route in the shift stages
------------------------------

``flow/lib/eco_comp_shift.tcl`` runs ``flow/lib/eco_comp.tcl`` with one difference: before its detailed route, every signal wire is destroyed, and the route runs up to 64 rounds as the main detailed route does.
Nets whose cells did not change keep their global guides, and the changed nets get new guides from the incremental global route, as before.
The Makefile uses it for the derivative's two ``shift`` hold stages (``ECO_SHIFT_TCL``); for release 1.0 that variable is ``flow/lib/eco.tcl``, so release 1.0's stage hashes are unchanged.

The chain to the GDS
--------------------

``make gds BLOCK=dessiatine_comp THREADS=12`` ran the ECO stages again from the detailed route of the first run (every stage before them was current), with the port-net change from the first ECO stage on and the full route in the two ``shift`` stages.
Each stage has one mode and one corner loaded and reads the parasitics of its own extraction of the routed wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ps)
     - After (ps)
     - Cells added
     - Nets routed again
     - Route
     - Time (s)
   * - setup, ``mode_a`` at SS
     - +0.56
     - +1.68
     - 13
     - 151
     - 0 violations
     - 1,501
   * - hold, ``mode_a`` at FF
     - -2.43
     - +3.72
     - 8
     - 125
     - 0 violations
     - 1,351
   * - hold, ``mode_b`` at FF
     - +3.72
     - +5.26
     - 1
     - 10
     - 0 violations
     - 1,429
   * - hold, ``shift`` at SS (full route)
     - -127.55
     - +4.29
     - 42
     - every net (97,698 wires destroyed)
     - 0 violations, no connectivity break
     - 2,834
   * - setup, ``mode_a`` at SS
     - +6.10
     - +6.10
     - 0
     - none
     - not run
     - 309
   * - hold, ``shift`` at FF (full route)
     - -41.73
     - +1.27
     - 29
     - every net (97,912 wires destroyed)
     - 0 violations
     - 2,694

The first three stages gave the same figures as in the first run, since the port-net marks changed nothing there.
The full route of the ``shift`` SS stage moved ``mode_a`` setup at SS from +1.68 to +6.10 ps, as the next stage read it, so that stage had nothing to repair.
The ``shift`` FF stage found 78 endpoints below its 5 ps margin, and after its full route the worst is +1.27 ps at FF on the stage's own extraction, inside the margin.
The final database has 24,983 um^2 of cells (57% of the core), and the GDS was written in 25 s.

.. image:: comp_routed.png
   :width: 640
   :alt: routed layout of the derivative

Routed layout of the derivative (``make gds BLOCK=dessiatine_comp``): the results macro, the two coefficient libraries and the power record in the north-west row, the capture macros in four facing pairs along the north-east, the quadrature and in-phase tables on the west edge below the results macro, and the feedback macros at the two south corners.

First sign-off run
------------------

``make signoff BLOCK=dessiatine_comp THREADS=12`` ran from a clean clone of ``847ad41`` beside the locked limits, with the build folder of the chain above, after the hand-off views of that layout had been committed.
The clone rebuilt the hand-off views (its scripts were newer than the built files) and they equalled the committed ones.
The target exited with 2 after 4,578 s.
The sign-off command gave SIGNOFF FAIL with 28 checks passed and one failed, ``slack``, on one item:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 924 s
           fail setup/mode_a/SS: -0.008703 ns (at least 0), u_reset_sync_core.u_sync.q$_DFF_P_/QN to
           u_capture.u_power_record.gather[24]$_SDFFCE_PN0P_/D; 8 of 18575 endpoints miss, by 0.02441 ns in all

The path starts at the core reset synchroniser and runs through four hold buffers (``hold16914``, ``hold16939``, ``hold16940``, ``hold16941``, 75 ps in all) that the ``shift`` FF stage had put on the synchroniser's output, then through the reset and enable logic to the power record's gather register.
The ``shift`` FF stage times only ``shift``, and the ``mode_a`` setup stage before it had read +6.10 ps.
A scratch session on the ``shift`` FF database with the ECO script's own extraction read the same path at -8.70 ps (8 endpoints below 0), so the flow sees it as sign-off does.

Every other check passed, and so did every own report of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (first sign-off run, layout of ``847ad41``)
   * - Setup at SS, ``mode_a`` / ``mode_b`` / ``shift``
     - -8.7 ps (failed) / +188.6 ps / +646.7 ps
   * - Hold at SS / TT / FF, ``mode_a`` and ``mode_b``
     - +23.0 / +14.0 / +1.3 ps
   * - Hold at SS / TT / FF, ``shift``
     - +25.6 / +9.8 / +0.006 ps
   * - Electrical
     - no pin over; worst slew 287.2 ps at SS against 320
   * - Clock-pin slew at TT
     - 47.8 ps against 60
   * - Static IR drop
     - VDD 2.11% at the in-phase table, VSS 2.23% at the quadrature table (estimates)
   * - Power, ``workload_a`` at TT
     - 135.1 mW (estimate)
   * - DRC, LVS, routing
     - no violation, no open or short, no router marker, no net above M7
   * - Cells
     - 96,900 placed (89,751 synthesised), SLVT 1.8%, utilisation 56.7%
   * - Insertion and skew at SS (``make clock-report``)
     - mode A: core 336.7 ps (skew 59.2), aclk 374.2 (3.6), fb_clk 284.0 (64.2); mode B: core 337.7, aclk 375.2, fb_clk 284.0
   * - Scan shift
     - 8 chains of 1,051 to 1,052 registers (8,411), 0 wrong bits
   * - Clock switch
     - zero delay 16 of 16; SDF at SS, TT and FF 16 of 16 each, no switching pulse under the steady pulses
   * - Four-state reset
     - RTL and netlist pass; control outputs known from 13.431 ns (sixth ``core_clk`` rise)
   * - Hand-off views
     - 11 files equal to the committed ones; the ``rebuilt`` check passed 11 of 11

Last setup stage
----------------

The derivative's chain gained one more ECO stage after the ``shift`` FF stage: setup in ``mode_a`` at SS with ``flow/lib/eco_comp.tcl``, as the earlier setup stages.
It read -8.70 ps on 30 endpoints below its 3 ps margin, swapped two cells to a faster threshold voltage (no buffer added or removed), routed 60 nets again with 0 violations in 1,485 s, and read +6.45 ps after.
The four hold buffers stay in place, so the ``shift`` hold that they mend is not undone, but no stage after this one times ``shift`` hold, and the first run's ``shift`` FF hold was +0.006 ps.

Slack on the layout with the last setup stage
---------------------------------------------

``signoff run signoff/dessiatine_comp.toml --only slack --out build/signoff/comp-slack2`` on the GDS with the last setup stage (its own extraction) passed 54 of 54 items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``mode_a``
     - +6.5 / +192.4 / +220.5
     - +23.0 / +14.0 / +1.3
   * - ``mode_b``
     - +200.2 / +288.3 / +317.6
     - +23.0 / +14.0 / +1.3
   * - ``shift``
     - +646.7 / +686.5 / +707.7
     - +25.6 / +10.0 / +0.006

The hand-off views were built again from this layout and committed (``1ff3241``), and the full ``make signoff BLOCK=dessiatine_comp`` from a clean clone of that commit was started.

Sign-off run on the final layout
--------------------------------

``make signoff BLOCK=dessiatine_comp THREADS=12`` ran from a clean clone of ``1ff3241`` beside the locked limits, with the build folder of the chain above (every flow stage current by its hashes, so nothing was rebuilt but the hand-off views, whose rules go by file dates).
It exited with 0 after 4,472 s:

.. code-block:: text

   SIGNOFF PASS dessiatine_comp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote the run's 16 figures to ``runs/signoff.csv`` (rows ``dessiatine_comp``), copied from the clone and committed.
The figures of the sign-off command equal those of the slack run above, and the rest equal those of the first sign-off run except ``mode_a`` setup.
Every own report passed:

* clock report: mode A core 277.5 to 336.7 ps (skew 59.2), ``aclk`` 370.6 to 374.2 (3.6), ``fb_clk`` 219.8 to 284.0 (64.2); mode B core 337.7, ``aclk`` 375.2 ps at most
* cell report: 96,900 cells, SLVT 1,763 (1.8%), utilisation 56.7%
* hand-off views equal to the committed ones (11 files)
* scan shift: 8 chains, 8,411 registers, 2,295 shift cycles, 0 wrong bits
* clock switch: zero delay 16 of 16; SDF 16 of 16 at SS, TT and FF, shortest switching pulses high/low 406/407 ps at SS, 409/404 at TT and 408/405 at FF, none under the steady pulses of the same run
* four-state reset: RTL and netlist pass, netlist control outputs known from 13.431 ns

Release run
-----------

``signoff run signoff/dessiatine_comp.toml --release --out build/signoff/comp-release`` ran once, from the working checkout at ``77a38f7`` (records only after ``1ff3241``) beside the locked limits, on the same build folder and GDS as the sign-off run above.
It exited with 0 after 3,478 s:

.. code-block:: text

   SIGNOFF PASS dessiatine_comp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, which compares the run's figures with the ``dessiatine_comp`` rows of ``runs/signoff.csv``, passed 18 of 18 items, and the figures equal those of the sign-off run (setup +6.455 ps, hold +0.006 ps, 135.1 mW, 89,751 synthesised cells, 64,481 timed endpoints).
The longest checks were rtl (3,461 s), routing (2,474 s) and the SDC and clock checks (1,957 s).

Release 1.0 at the same commit: ``make flow-current`` shows all 17 of its stages current, and ``signoff run signoff/dessiatine.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/rel10-check`` at ``77a38f7`` gave SIGNOFF PARTIAL with all 5 checks passing (design 14 of 14, bench 17 of 17, coverage 3 of 3, mutants 2 of 2, lock 2 of 2).

Left with little margin
-----------------------

* Hold at FF has little margin: +1.3 ps in the functional modes and +0.006 ps in ``shift``. Both pass; no stage was added to widen them.

Rebuild from an empty build folder
==================================

``make signoff BLOCK=dessiatine_comp THREADS=12`` was started in a clean clone of ``d06180d`` beside the locked limits, with its build folder linked to an empty folder, so the flow rebuilt the layout from synthesis.
It shared the machine with the ECO's stages and sign-off run, CI clones and the function checks of the other levels (load average 12 to 19 on 15 cores).

* The flow reached the GDS after about 6.9 hours (03:12 to 10:07). The session's end stopped the target while it built the hand-off views; see "Sign-off part of the rebuild" below for its verdict.
* Every file was compared by SHA-256 with the build folder of the signed-off layout.
  The synthesised netlist and the floorplan, grid, placed and tree databases are byte-identical, and so are the final DEF and the final netlist.
  The databases from global routing on (global route, hold, detailed route, the seven ECO stages and the final database) differ in bytes.
  Since the final DEF and netlist, which hold every cell, place and wire, are equal, the difference lies in what a database keeps beside the layout.

What differs
------------

``cmp -l`` puts the first differing byte of each such database at about 1.1 MB, in the library part where the master pins keep their pin access patterns, and counts 69,879 differing bytes in the global route database, 540 in the detailed route database and 425 in the last ECO database (sizes equal).
``flow/diag/odb_access_points.py`` dumps a database's pin access points twice, sorted without object ids and in database order with their ids, together with each instance pin's preferred access points and the global routing guides.
Run with ``openroad -python`` on the same three databases of both builds, compared with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Database
     - Access points
     - Sorted points and preferred points per pin
     - Guides
     - Points in another database order
   * - ``7_global_route``
     - 12,773 in both
     - equal
     - equal
     - 26
   * - ``8_detail_route``
     - 13,415 in both
     - equal
     - equal
     - 18
   * - ``8_7_eco_setup_last``
     - 17,351 in both
     - equal
     - equal
     - 16

The same dump of the global route and detailed route databases of one build differs, as it should (the detailed router adds access points).
Both builds hold the same access points, at the same places and layers and chosen by the same pins, under other object ids.
The access points are made by the router's pin access step, which the global route stage and the detailed route stage run on 12 threads (``DRT-0165 Start pin access`` in both logs): the order in which the threads finish sets the ids. The bytes at the first differences are lists of 32-bit numbers in the range of these ids (0x319x to 0x31bx), as a master pin's pattern of access points would be; the later differences were not decoded.
The stages themselves repeat: every cell, place, wire and guide is equal.
Pin access on one thread would make the bytes repeat too, but it changes the global route stage of releases 1.0 and 1.1 and so every stage after it; it was not done, and both releases stay on their signed-off databases.

Sign-off part of the rebuild
----------------------------

The same ``make signoff BLOCK=dessiatine_comp THREADS=12`` was started again in the same clone (``d06180d``) and build folder.
Every flow stage was current by its hash, so make went on from the hand-off views that the stop had cut short (the SS extraction was already there), then ran the sign-off command with ``--record``, the netlist simulations and the own reports.
It ran at nice 10 beside the ECO's rebuild and release run (load average 10 to 26 on 15 cores) and took 6,853 s (1 h 54 min, peak 13.0 GB), and it exited with 0:

.. code-block:: text

   SIGNOFF PASS dessiatine_comp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote its 16 figures to the clone's ``runs/signoff.csv``, which stayed byte-equal to the committed file: setup +6.455 ps, hold +0.006 ps, 135.1 mW, 89,751 synthesised cells, 64,481 timed endpoints, as in the sign-off and release runs above.
Own reports, all passing:

* insertion at SS: mode A ``core_clk`` 336.7 ps (skew 59.2), ``aclk`` 374.2 ps (3.6), ``fb_clk`` 284.0 ps (64.2); mode B ``core_clk`` 337.7 ps (``CLOCK INSERTION PASS`` in both);
* cells: 96,900, SLVT 1,763 (1.8%), utilisation 56.7% (``CELLS PASS``);
* hand-off views rebuilt from this layout: ``HANDOFF VIEWS EQUAL (11 files)``;
* scan shift: 8,411 registers on 8 chains of 1,051 to 1,052, 0 wrong bits (``SCAN PASS``);
* clock switch: zero delay 16 of 16; SDF at SS, TT and FF 16 of 16 each, switching pulses at SS no shorter than 406/407 ps;
* four-state reset on the RTL and the netlist (``RESET PASS``, netlist control outputs known from 13.431 ns).

The derivative is therefore rebuilt from committed files alone into the signed-off layout, in about 6.9 hours for the flow and 1.9 hours for the sign-off part on this busy machine.

