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
