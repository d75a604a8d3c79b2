Closure run
===========

The second full run starts from synthesis and carries every fix that the first sign-off run (``runs/signoff.rst``, flow ``2e93d9b``) justified.
It ran from an emptied flow folder with 10 threads up to detailed routing and 12 for the ECO stages, on the flow of ``a55aadb`` to ``3e34754``.
The stages took 3 h 12 min in all: synthesis 2 min, power grid 3, global placement 24, placement 4, trees 15, global route 16, the five hold sessions 11, detailed route 45, and the three ECO stages 22, 23 and 23.
The figures below come from a sign-off run with ``--only`` on its GDS (``build/signoff/pre``) and from the stage logs; the full ``make signoff`` of the same GDS is in ``runs/signoff.rst``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - First layout (``2e93d9b``)
     - This layout
     - State
   * - Setup, mode A at SS
     - -9.6 ps, 6 endpoints
     - +3.5 ps
     - met
   * - Hold, mode A (SS, TT, FF)
     - +13.7, +1.3, -11.2 ps
     - +28.2, +14.5, +5.2 ps
     - met
   * - Hold, mode B (SS, TT, FF)
     - -25.5, -34.0, -45.8 ps
     - +28.2, +14.5, +5.2 ps
     - met
   * - Setup, shift at SS
     - -110.9 ns
     - +625.3 ps
     - met
   * - Hold, shift (SS, TT, FF)
     - -195.0, -162.0, -144.0 ps
     - -192.2, -160.8, -142.9 ps
     - open
   * - Electrical
     - ``scan_en`` drove 7,943 pins, slew up to 295 ns
     - 57 to 76 scan-enable pins at up to 451 ps (SS) and 487 ps (FF) against 320 ps
     - open
   * - Clock-pin slew at TT
     - 80.1 ps on 4 pins
     - 69.7 ps on 5 of 8,085 pins
     - open
   * - Static IR drop
     - 5.85% VDD, 7.54% VSS
     - 1.58% VDD, 1.64% VSS
     - met
   * - Router markers
     - 1 (M4 spacing at coefficient library 1)
     - 0 after detailed route and after each ECO route
     - met
   * - RTL comparison
     - 1,531 registers differ
     - passes on the new synthesised netlist
     - see ``runs/signoff.rst``

Fixes by class
--------------

* Register names.
  Synthesis widened small arrays into wide words and merged equal flops, so 445 RTL registers had no partner.
  Arrays are now mapped to flops word by word before ``synth``, and every flop carries ``keep`` through it, so ``opt_merge`` no longer folds ``s_axi_awready`` into ``s_axi_arready``.
  RTL register bits without a flop of the same name fell from 2,187 to 672, and 668 of those are constant or unread in the RTL itself.
  Cells went from 87,112 to 87,252 and area from 10,812 to 10,822 um^2.
  The rtl check passed on the new synthesised netlist alone (``PASS rtl 7 of 7 items passed, 2735 s``), with 5 of 25,743 compare points resting on random cycles.
* Power grid.
  The drop was in the M7 to M9 straps, not in the rails or the via stacks (``runs/power_grid.rst``).
  The M5 to M9 straps are wider or denser, and the chip lands on 92 points a net instead of 48.
* ``scan_en`` and ``test_mode``.
  Placement now puts a buffer by each pin and builds their trees with the case analysis released, because ``buffer_ports`` and ``repair_design`` skip a net held constant.
  Shift setup went from -110.9 ns to +625 ps.
* Hold in every mode.
  Hold is repaired after global route in five sessions, one mode and corner each, every session starting from the last one's database:

  .. list-table::
     :header-rows: 1

     * - Session
       - Margin
       - Before
       - After repair
       - Buffers
     * - ``mode_a`` FF
       - 10 ps
       - -27.3 ps, 1,320 endpoints
       - +10.0 ps, then -11.7 ps after a full reroute
       - 1,519
     * - ``mode_b`` FF
       - 5 ps
       - -62.0 ps, 13 endpoints
       - +5.0 ps
       - 22
     * - ``mode_b`` SS
       - 5 ps
       - +29.2 ps
       - nothing to repair
       - 0
     * - ``shift`` SS
       - 10 ps
       - -44.9 ps, 65 endpoints
       - +11.8 ps
       - 190
     * - ``shift`` FF
       - 10 ps
       - not recorded
       - +10.0 ps
       - 130

  On the routed wires the ECO stages then repaired hold at FF in ``mode_a`` (-1.05 ps to +4.29 ps, 22 buffers) and in ``mode_b`` (+4.29 ps to +5.19 ps, 1 buffer), each with its own SDC.
* Setup margin.
  On the first routed layout the global-route estimate and the extracted SS wires were compared endpoint by endpoint (``flow/reports/setup_gap.tcl``).
  Of the 100 worst extracted endpoints, 40 were also among the estimate's worst, with a median gap of -3.2 ps (extraction better) and a largest gap of 11.6 ps (``u_capture.u_correlation.u_product_ii.sum_row[24]``, +5.0 ps estimated, -6.6 ps extracted).
  Global route now repairs setup with 12 ps of margin and ended at +11.2 ps.
  After detailed routing one endpoint still read -12.6 ps at SS, which the ECO setup stage repaired to +3.6 ps with 15 cells.
  SLVT stayed a small share of the cells (``make cell-report``), so the budget of 28% was not needed.
* Clock-pin slew.
  The write-leg synchroniser of the feedback macro switch hung at the far end of a long ``fb_clock`` leaf.
  The tree script now puts a BUFx6f beside its two flops on that leaf (70 ps to 9 ps at TT on the placement estimate, ``fb_clk`` skew 48 ps).
  The same leaf still reaches other feedback front-end flops, and five of its pins read 69.7 ps at TT after routing.
  Hanging the SRAM clock pins one level above the leaves, which was tried against the macro input hold, raised the core insertion from 321 to 378 ps on the tree database, so it was dropped.
* Router marker.
  The two coefficient libraries abutted, which put library 0's lowest read-data pin against library 1's obstruction.
  They now stand three M4 tracks (0.144 um) apart, below one row, so no cell fits between them and the abutment rule of the floorplan check holds.
  A first try with a 0.96 um gap failed that rule in CI and was replaced before placement.
* ECO stage.
  The stages are in the chain to the GDS: setup at SS in ``mode_a``, then hold at FF in ``mode_a`` and in ``mode_b``.
  A scratch round on the first routed layout stopped twice with DRT-1231 on untouched registers next to new cells, each time costing a whole first pass.
  The stage now routes again the nets of every cell within a micron of a changed cell, in its row and the rows beside it, and keeps a retry that destroys the wire of a DRT-1231 pin.
  All three stages routed clean at the first attempt: 318, 413 and 28 nets, 0 markers after the last iteration.

Misses and their causes
-----------------------

* Shift hold.
  The misses are the ones of the first layout: ``scan_in`` and the AXI inputs into the bridge's registers, which shift clocks through the divider's bypass mux and the ``aclk`` tree, 200 ps after the register that the port budget refers to.
  The flow's shift sessions reported positive slack because OpenSTA passes no rising edge through the scan leg's clock gate while ``test_mode`` holds its enable at 1, so in OpenROAD almost every register is untimed in ``shift``.
  The sign-off command times them.
  The same blind spot makes the hand-off SDC comparison for ``shift`` agree between OpenROAD and OpenSTA while both differ from the sign-off figures.
  A ``set_logic_dc`` on the scan leg gate's ENA and the read-leg gate's SE before ``read_sdc`` (``flow/lib/shift_view.tcl``) makes OpenROAD time 25,584 hold endpoints, as sign-off does, with the same worst path at -194.9 ps (SS) and -139.0 ps (FF) against sign-off's -192.2 and -142.9 ps on this database.
  The hold sessions source it from ``1ce52e8``; no run to GDS has used it yet.
  A scratch ECO round in ``shift`` with it inserted 698 hold buffers, and its process ended during the second routing pass without a message, so it gave no routed result.
* Electrical.
  The 57 to 76 pins over the slew limit are scan-enable pins, mostly of the results write-data registers in the channel west of the coefficient libraries, all on one branch of the ``scan_en`` tree (buffer ``wire11518``, BUFx24, 93 loads).
  The repairs after placement leave the net alone in ``mode_a`` and ``mode_b``, where case analysis holds it constant, and the ECO setup stage's repair with the case released did not see this branch over its limit.
  Its cause was not analysed further.
* Clock-pin slew.
  The ``fb_clock`` leaf that the stock builder stretches across the core is still one branch for the flops left on it.

Not checked
-----------

* The first pass of the flow's own ``shift`` sessions was not compared with a sign-off run before routing, which would have shown the blind spot a stage earlier.
* The TT clock slew was measured only after routing.
