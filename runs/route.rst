Tree, global route and detailed route
=====================================

These runs use the unturned floorplan of ``f4d202f`` and the flow of ``d4c8f4b`` to ``7883277``, with 8 threads (10 for the last global route).
Figures are at SS in ``mode_a`` unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilisation
     - Time
   * - Placement (``make place``, ideal clocks)
     - -2.5 (mode B +194.9)
     - +23.2
     - 88,235
     - 55.4%
     - 20 min global, 3 min detailed
   * - Clock trees and repair (``make cts``)
     - -0.13
     - +14.46
     - 89,714
     - 56.0%
     - 6 min
   * - Global route and repair at SS
     - -0.96
     - +15.05
     - 89,940
     - 56.0%
     - 34 min
   * - Hold repair at FF, global routes
     - not read at SS
     - FF -43.1 before, -11.3 after (TNS -189 ps)
     - 90,709
     - 56.2%
     - 6 min

Global routing uses 20% of the M2 to M7 resources with no overflow (M2 44%, M3 27%, M4 23%), 728 mm of wire and no antenna violation.

Hold at FF
----------

With SS and FF loaded in one session, the hold repair after global routing found 4,975 violating endpoints, the worst at ``irq`` (-230 ps).
The same tree database with FF alone shows -41 ps worst and -8.6 ns total, and ``irq`` meets hold by 4.6 ps.
The difference is the generated clocks (``aclk``, ``aclk_out`` and the feedback macro legs), which take the slow corner's latency up to their source at the fast corner when both are loaded.
The flow therefore repairs setup and hold at SS in the global route stage, and hold at FF in a stage of its own (``flow/lib/hold_fast.tcl``) with FF alone.
Setup at SS cannot be seen in that session, so its margin is small, and its effect on SS setup is read only at sign-off.

The first FF repair reached +5.0 ps with 1,663 buffers.
Most of them went to the capture macros' data inputs, which need about 50 ps of hold, and the legaliser packed them against the macro pins.
After the 2.16 um pin strips were made hard blockages, the repair stopped at -11.3 ps; hardening the wider feedback and results channels as well, or growing the strips to 3.24 um, left the incremental global route congested (``GRT-0116``).

Detailed route
--------------

Every detailed route so far has stopped in its first iteration, at 20%, with ``DRT-0255``:

.. code-block:: text

   Failed to find a path between pin u_capture.u_corr_results.u_sram.u_macro/rd_out[1] and source aps:
   ( 465 450 3 ) (Idx) / ( 19950 82716 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_capture.u_corr_results.u_sram.rdata[1] in worker of routeBox ( 15960 79800 ) ( 19950 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net11312 in worker of routeBox ( 175560 151620 ) ( 179550 155610 ).

Every failing pin is an M4 pin on the east face of a mirrored (``MY``) macro: the results macro, flush with the north-west corner, and capture macro 4.
The router's entry point lies on the worker's east edge, about 1 um from the pin face.
These changes left the same failures:

* the hard pin strips, with or without the FF hold buffers (the nets already exist after global routing);
* removing every M7 strap in a scratch copy, where an M7 strap stands over the pins of capture macro 4.

A global route that held back half the capacity of M2 to M5 over a 3 um strip in front of every pin face (``set_global_routing_region_adjustment``) reported 10 to 27 times the M2 to M4 capacity of the run above (M2 10.5 million against 0.84 million), so it was stopped before detailed routing and the change was dropped.

Cause and fix
~~~~~~~~~~~~~

The kit macros' M4 pins are 24 nm squares whose centres lie on the M4 track pitch (0.048 um, offset 0.012 um) counted from the macro's origin.
The floorplan put macro origins on the 0.270 um row grid, so the pins of every macro above the south row were off their tracks by 6 to 42 nm.
The failing entry point shows it: ``rd_out[1]`` of the results macro spans y = 82.686 to 82.710 um, and the router's entry track is at 82.716 um, just above the pin.
OpenROAD's ``place_macro`` snaps a macro onto the track grid in the same way, and moved the results macro from 82.350 to 82.368 um and the capture row from 124.470 to 124.512 um.

The floorplan now puts every macro origin on the M4 track pitch (``924da5d``), and the floorplan check fails a macro signal pin whose centre is off an M4 track.
On the old placement the check reported 1,594 such pins.
A scratch detailed route of the old global-route database with the macros moved onto the grid (8 nm or less) passed iteration 0 without ``DRT-0255`` (18,932 markers after the first iteration, 21 minutes on 6 threads), so the new floorplan went through the whole flow.

A global route with its grid origin moved by 2 um (``-grid_origin {2000 2000}``, scratch run on the ``make cts`` database) gave the same slack, and the detailed router stopped in the same three worker boxes at capture macro 4, so the worker grid does not follow the global-route origin.

SLVT is 1.8% of the cells after global routing (limit 28%), from ``flow/reports/cells.tcl``, which was seen to fail once with its limit set to 0.1% in a scratch copy.

Routed run
----------

The floorplan of ``924da5d`` went through global placement, placement, the designed trees of ``244e8f5``, global route, the FF hold stage of ``a5bdfb6``, detailed route and fill to the GDS.
Global placement, placement and the first detailed route ran with 8 threads; the tree, global route and FF hold stages with 6; the final detailed route with 9.
Figures are at SS in ``mode_a`` unless a corner is named, with the flow's own estimates before detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cell area (um^2)
     - Time
   * - Placement (``make place``, ideal clocks)
     - -3.65 / -28.2
     - not read
     - 22,480
     - 25 min global, 3 min detailed
   * - Trees and repair
     - -0.58 / -1.4
     - +6.72
     - 22,665
     - 11 min
   * - Global route and repair at SS
     - +0.01 / 0.0
     - +15.32
     - 22,679
     - 45 min
   * - FF hold stage
     - not read at SS
     - FF -35.2 before, -12.8 after (TNS -307 ps)
     - 22,736
     - 8 min
   * - Detailed route
     - extracted at SS: -9.6 / -31.0
     - SS +13.7
     - 22,736
     - 54 min

Global routing used 20% of the M2 to M7 resources with no overflow.
Detailed routing passed its first iteration with 18,609 markers, had 1,177 after the third, and kept a single M4 spacing marker from the tenth iteration to the last (64th).
The setup and hold figures after detailed routing come from the ECO stage's own extraction (OpenRCX with the platform's rules) before it changed anything.

Two stages had to change on the way:

* The FF hold stage routed the repaired design incrementally and stopped with ``GRT-0116``; a full global route of the same database cleared the overflow in three extra iterations, so the stage now routes every net again after its repair.
* The first detailed route on this floorplan (the stock trees, 8 threads) finished its 64 iterations with one marker and then spent over 15 minutes in ``check_antennas`` on one thread without a result, and was stopped before it wrote the database.
  The kit has no antenna rules, so the stage no longer runs it.

The ECO stages (``flow/lib/eco.tcl``: SS setup repair, the ``scan_en`` and ``test_mode`` buffer trees, then FF hold repair) ran their repair on the routed database: setup went from -9.6 to +0.6 ps with 45 cells resized, and 125 buffers were added, mostly on ``scan_en``.
Their detailed route then stopped with a connectivity break on ``in_i[15]``, a net that the ECO had not touched, after reporting 13,496 nets whose guides no longer reached their pins.
The cause is the extraction at the start of the stage: OpenRCX orders every wire of the block again before it extracts, which rewrote all 91,698 routed nets, and the detailed router then read the rewritten wires as broken (2.7 million markers in its first pass).
The guides of untouched nets were unchanged.
The stage now copies each wire before the extraction and puts it back after the SPEF is written, and fails if a restored wire differs from its copy (``bc88df0``).
A scratch run of the setup ECO with this change (4 threads) ended its first routing pass with 3,902 markers and no connectivity error, and its process ended at 70% of the second pass (1,812 markers) without a message in its log.
A second scratch run from the same database with 12 threads (``bc88df0``) ended its first pass with 3,902 markers and its second with 417, and then stopped in the third with ``DRT-1231``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_datapath.u_predistorter_1.g_tap\[0\].gain_carry\[0\]\[50\]$_DFF_P_/D does not have access point

That register was not touched by the ECO.
The next step is to destroy the wires of such a pin's net and route again, and to see a whole setup round and the FF hold round end.
The ECO stages therefore still stand outside the chain to the GDS (``make eco`` runs them), and the GDS is the detailed route's.
