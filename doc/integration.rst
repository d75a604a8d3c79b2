Dessiatine-DPD integration notes
================================

Dessiatine-DPD is a flat ASAP7 hard block, placed four times on the chip, once per antenna path of the 4T4R transmit front end.
Samples from the crest-factor reduction (CFR) block enter on the west edge, the two predistorted branches leave on the east edge toward the DAC transport link, the observation receiver delivers feedback on the south edge, and the register master reaches the AXI4-Lite slave on the north edge.
These notes give what chip integration needs to place, supply and time the four instances.
Commit ``f27be88`` mends the RTL of every level (READY and VALID gated by ``rst_n``, and the feedback force gate closed at every hand-back).
The figures and committed views of the block and of the derivative come from their layouts of that RTL, which carry the ``rst_n`` to READY and VALID arcs.
The clip monitor ECO's committed views (``b103e43``) and the figures in its own section come from its ECO of the block's new layout, signed off again at ``e90893f``.

Every measured figure below comes from one layout, and each table of them names it in its title:

* for the block, its routed layout of flow ``6e54348`` (run record "Reset handshakes and feedback hand-back"), built from the mended RTL in the frozen outline, with hold repaired per mode and corner under a guard on mode A setup and ECO stages for setup and hold at the end of the chain to the GDS;
* its ``make signoff`` run at commit ``966c4cf``, in which the sign-off command gave SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and record not applicable), followed by the project's clock report, cell report and netlist simulations on the same layout, all passing.

Hand-off views
--------------

``make handoff`` builds the views from the final database and the sign-off run's parasitics, and ``make handoff-update`` copies the three kinds that are kept in the repository:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``handoff/dessiatine.lef``
     - abstract of the block (outline, pins, supply pins, obstructions)
   * - ``handoff/dessiatine_pins.tsv``
     - pin order, one row per pin with its edge, layer and centre in um from the lower-left die corner
   * - ``handoff/lib/dessiatine_MODE_CORNER.lib``
     - timing abstracts for ``mode_a``, ``mode_b`` and ``shift`` at SS, TT and FF (nine files)

The GDS, the timing and LVS netlists, the SPEF of each corner and the SDC of each mode with every port budget resolved are written under ``build/handoff`` and are never committed.
The committed views (``b1bd810``) are built from the layout of flow ``6e54348``, and the sign-off run finds them equal to the views that ``make signoff`` builds from the sign-off extraction.
The shift views have the ``scan_clk`` arc to ``aclk_out`` at every corner.

Outline and pins
----------------

.. list-table:: Outline (layout of flow ``6e54348``, sign-off placement check)
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um^2)
   * - Die
     - 250.992
     - 168.750
     - 42,355
   * - Core
     - 246.672
     - 164.430
     - 40,560

The core sits 2.16 um inside the die on every side.
The outline is frozen with the RTL, and sign-off holds all four sizes as goals.
The long side runs east-west, and the edges named below are those of the block in R0.
Signals are routed on M1 to M7 only.
M8 and M9 carry nothing but the supply straps.

Every signal pin sits on the die edge, on a routing track.
Pins on the west and east edges are M4 shapes of 0.192 x 0.024 um, and pins on the north and south edges are M5 shapes of 0.032 x 0.192 um.
The exact order and positions are in ``handoff/dessiatine_pins.tsv``.

.. list-table:: Pin sides in die coordinates (layout of flow ``6e54348``, pin order)
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Position (um)
   * - West
     - ``in_valid``, ``in_frame``, ``in_i``, ``in_q``, from north to south
     - 34
     - M4
     - y 35.1 to 63.6
   * - East
     - ``out_valid``, ``out_frame``, ``out1_i``, ``out1_q``, then ``out2_i``, ``out2_q``, from north to south
     - 66
     - M4
     - y 39.1 to 109.3
   * - South
     - ``fb_i0``, ``fb_q0``, ``fb_valid``, ``fb_clk``, ``fb_rst_n``, ``fb_i1``, ``fb_q1``, from west to east
     - 67
     - M5
     - x 100.1 to 150.8, ``fb_clk`` at 125.5
   * - North
     - ``s_axi_*``, ``irq``, ``aclk_out``, then ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en`` and the eight ``scan_in`` and ``scan_out`` pairs, from west to east
     - 142
     - M5
     - x 34.7 to 70.7
   * - North
     - ``dclk_a``, ``dclk_b``
     - 2
     - M5
     - x 125.0 and 126.0

The two ``dclk`` pins stand above the capture macros at the middle of the north edge, because the core clock switch is at the core centre.

Supply pins and power
---------------------

Supply pins
~~~~~~~~~~~

The block's supply pins are its M8 (horizontal) and M9 (vertical) straps, a VDD and a VSS strap in each pair.
The lower straps are internal and appear in the LEF only as obstructions.

.. list-table:: Power grid (layout of flow ``6e54348``, LEF and DEF)
   :header-rows: 1

   * - Layer
     - Width on pitch (um)
     - Straps of each net
     - In the LEF
   * - M9
     - 2.0 on 10.8, 1.0 spacing
     - 23
     - VDD and VSS pins
   * - M8
     - 2.0 on 10.8, 1.0 spacing
     - 15
     - VDD and VSS pins
   * - M7
     - 0.544 on 5.4
     - 46
     - obstruction
   * - M6
     - 0.544 on 5.4
     - 31
     - obstruction
   * - M5
     - 0.216 on 2.7
     - 92
     - obstruction

The M9 straps run the full core height, VSS centred 4.0 um and VDD 7.0 um from the core's west edge, then every 10.8 um.
In die coordinates the VSS straps are centred at x = 6.16 + 10.8 k and the VDD straps at x = 9.16 + 10.8 k, for k = 0 to 22.
The M8 straps follow the same pattern in y, for k = 0 to 14.
The LEF obstructs each pair together with the gap between its straps, 5.0 um in every 10.8 um of M8 and M9, so the chip can route over the block on those layers only between the pairs.

Chip grid landing
~~~~~~~~~~~~~~~~~

The IR analysis assumes that the chip grid crosses the block with east-west straps, one VDD and one VSS strap every 43.2 um, and that each chip strap lands on every M9 strap of its own net that it crosses.
The block's feed points are then the crossings, 92 per net:

.. list-table::
   :header-rows: 1

   * - Net
     - Chip straps at die y (um)
     - Block M9 straps at die x (um)
     - Feed points
   * - VDD
     - 12.96, 56.16, 99.36, 142.56
     - 9.16 + 10.8 k
     - 4 x 23 = 92
   * - VSS
     - 34.56, 77.76, 120.96, 164.16
     - 6.16 + 10.8 k
     - 4 x 23 = 92

The pattern is written into the sign-off configuration by ``signoff/power_sources.py``, which holds the chip strap pitch and offsets.
If the chip grid lands in another pattern, those constants must change and the ir check must be run again, because the block's drop depends on where it is fed.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail for the drops of the block and the chip grid together.
The ir check gives the block's static drop in percent of 0.70 V, with ideal supplies at the 92 feed points of each net and the power of the mode A workload (see Power).

.. list-table:: Static IR drop, an estimate (layout of flow ``6e54348``, sign-off ir check)
   :header-rows: 1

   * - Rail
     - Block drop
     - Worst point
     - Left for the chip grid
   * - VDD
     - 1.58% (11.0 mV)
     - outphasing table macro
     - 1.42% (10.0 mV)
   * - VSS
     - 1.64% (11.5 mV)
     - feedback macro 1
     - 1.36% (9.5 mV)

The chip grid must keep its own drop at every feed point within the last column.
Both drops rest on the stated macro powers, so they are estimates (see Estimates).

Power
~~~~~

.. list-table:: Power on the mode A workload at TT (layout of flow ``6e54348``, sign-off power check)
   :header-rows: 1

   * - Figure
     - Value
   * - Total power, an estimate
     - 126.7 mW
   * - Of which macros (stated powers and Liberty), an estimate
     - 99.6 mW
   * - Of which clock network
     - 8.8 mW
   * - Of which leakage
     - 2.8 mW
   * - Four instances, mode A, an estimate
     - about 507 mW
   * - Power in mode B
     - not measured

Clocks
------

Sources
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode A
     - Mode B
     - Relation
   * - ``dclk_a``
     - north pin, from the converter clock
     - 1,228.8 MHz (813.8 ps)
     - runs, feeds only its own switch leg
     - asynchronous to ``dclk_b`` and ``fb_clk``
   * - ``dclk_b``
     - north pin, from the converter clock
     - runs, feeds only its own switch leg
     - 983.04 MHz (1,017.25 ps)
     - asynchronous to ``dclk_a`` and ``fb_clk``
   * - ``core_clk``
     - glitch-free core clock switch at the core centre, one leg each for ``dclk_a``, ``dclk_b`` and ``scan_clk``
     - ``dclk_a``
     - ``dclk_b``
     - ``scan_clk`` in test mode
   * - ``aclk``
     - ``core_clk`` divided by 2 at the core centre
     - 614.4 MHz
     - 491.52 MHz
     - synchronous 2:1 with ``core_clk``
   * - ``aclk_out``
     - north pin, driven by a leaf of the ``aclk`` tree beside the bridge
     - 614.4 MHz
     - 491.52 MHz
     - ``aclk`` forwarded to the register master
   * - ``fb_clk``
     - south pin, forwarded by the observation receiver with its data
     - 614.4 MHz (1,627.6 ps)
     - 491.52 MHz (2,034.5 ps)
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - north pin
     - held low
     - held low
     - 100 MHz in test mode only

Both converter clocks must run during a rate change and during ``rst_n`` (see Rate change and resets).
``aclk_out`` is generated inside the block, so the register master needs no balanced clock of its own.
It stops for a few cycles during a rate change, together with ``core_clk``.

Insertion at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean clock arrival at the registers on port paths, as the sign-off command measures it, and this is the figure that the CFR and DAC-link neighbours balance to.
For ``core_clk`` and ``aclk`` the arrival is counted from the ``dclk`` pin of the mode, through the switch, and for ``fb_clk`` from its pin.
The table gives the mean and, in brackets, the arrival at the register farthest from it, in ps, on the extracted layout.
The last column is that register's distance from the mean at the worst corner, against the check's limit.

.. list-table:: Clock arrival at the port registers (layout of flow ``6e54348``, sign-off clocks check)
   :header-rows: 1

   * - Clock (port registers)
     - Mode
     - SS
     - TT
     - FF
     - Spread and limit (ps)
   * - ``core_clk`` (100, sample inputs and branch outputs)
     - A
     - 254.6 (269.1)
     - 202.0 (214.4)
     - 175.5 (186.8)
     - 14.5 against 40.7
   * - ``core_clk``
     - B
     - 261.0 (275.4)
     - 209.5 (221.8)
     - 183.7 (195.0)
     - 14.5 against 50.9
   * - ``aclk`` (116, AXI)
     - A
     - 321.5 (319.0)
     - 250.5 (252.9)
     - 212.5 (215.0)
     - 2.6 against 81.4
   * - ``aclk``
     - B
     - 327.9 (325.4)
     - 258.0 (260.4)
     - 220.7 (223.3)
     - 2.6 against 101.7
   * - ``fb_clk`` (65, feedback inputs)
     - A and B
     - 210.6 (199.8)
     - 165.9 (155.3)
     - 143.2 (132.6)
     - 10.8 against 81.4 (A) and 101.7 (B)
   * - ``scan_clk`` (7,977, every register)
     - shift
     - 331.0 (171.3)
     - 269.2 (138.3)
     - 237.4 (120.8)
     - 159.7 against 500

The AXI ports are timed against ``aclk_out`` at its pin and the feedback inputs against ``fb_clk`` at its pin, so for those two interfaces the figures matter only inside the block.
In shift the register farthest from the mean is the ``aclk`` divider register.

Insertion over the whole trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's caps (350 ps for ``core_clk`` from the ``dclk`` pins, 420 ps for ``aclk``, 350 ps for ``fb_clk``, 80 ps skew) apply to every register and SRAM clock pin.
The project's insertion report gives the derated late arrival at SS, so its figures are higher than those above and must not be mixed with them.

.. list-table:: Insertion at SS in ps, skew in brackets (layout of flow ``6e54348``, ``make clock-report`` with the sign-off extraction)
   :header-rows: 1

   * - Domain
     - Clock pins
     - Mode A
     - Mode B
     - TT and FF
   * - ``core_clk``
     - 7,701
     - 257.2 to 300.2 (43.0)
     - 262.3 to 305.3 (43.0)
     - not measured
   * - ``aclk``
     - 182
     - 349.7 to 355.0 (5.4)
     - 354.8 to 360.2 (5.4)
     - not measured
   * - ``fb_clk``
     - 216
     - 212.5 to 263.5 (51.0)
     - 212.5 to 263.5 (51.0)
     - not measured

Port timing
-----------

Budgets are the share of the clock period left outside the block, as ``set_input_delay`` and ``set_output_delay`` in the mode's constraints.
Every minimum delay is 0 ps except on the feedback inputs, so the neighbours must not need more than zero hold at the reference edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget
     - Mode A (ps)
     - Mode B (ps)
   * - Sample inputs (``in_*``)
     - mean ``core_clk`` arrival at the port registers
     - input 45% of the core period
     - 366.2
     - 457.8
   * - Branch outputs (``out*``)
     - mean ``core_clk`` arrival at the port registers
     - output 40% of the core period
     - 325.5
     - 406.9
   * - Feedback inputs (``fb_*`` data and ``fb_valid``)
     - ``fb_clk`` at its pin
     - input 50% of the ``fb_clk`` period, as both maximum and minimum
     - 813.8
     - 1,017.25
   * - AXI inputs
     - ``aclk_out`` at its pin
     - input 55% of the ``aclk`` period
     - 895.2
     - 1,119.0
   * - AXI outputs and ``irq``
     - ``aclk_out`` at its pin
     - output 55% of the ``aclk`` period
     - 895.2
     - 1,119.0
   * - ``scan_in``, ``scan_out``
     - mean ``scan_clk`` arrival
     - 20% of 10 ns
     - 2,000
     - 2,000

The feedback data is taken as exactly centred on the rising edge of ``fb_clk``, because the maximum and minimum delays are equal.
Any skew that the chip adds between ``fb_clk`` and its data must come out of the block's own setup and hold margins on those inputs, which sign-off does not report separately.
``rst_n`` and ``fb_rst_n`` are asynchronous and carry no budget.
Inside the block they are bounded to one ``dclk_a`` period from the pin to the first synchroniser stage.

In the shift mode every data input (sample, feedback, AXI, ``scan_en`` and ``scan_in``) and every data output is timed at 20% of the 10 ns ``scan_clk`` period against the mean ``scan_clk`` arrival.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 4 fF.
A larger load on an output, or a weaker driver on an input, is outside what the block was timed for.

.. list-table:: Worst output margins in ps (layout of flow ``6e54348``, sign-off slack check)
   :header-rows: 1

   * - Mode
     - Output setup SS / TT / FF
     - Output hold SS / TT / FF
   * - ``mode_a``
     - 307.0 / 359.4 / 384.7
     - 28.3 / 16.5 / 9.4
   * - ``mode_b``
     - 423.2 / 475.2 / 500.7
     - 28.3 / 16.5 / 9.4
   * - ``shift``
     - 7,351 / 7,437 / 7,485
     - 77.3 / 49.4 / 32.6

In the functional modes the worst output setup paths end at the branch outputs and the worst output hold paths at ``s_axi_rresp[0]``, at every corner.
Every input path meets setup and hold in both functional modes.
In shift every input path meets hold as well, with the least margin at FF (+9.1 ps, from the hand-off SDC comparison of ``make handoff``).
The chip must therefore keep to the 0 ps minimum input delay in shift too.

Rate change and resets
----------------------

The sequences are specified in the interface specification, sections Rate change, Resets and Minimum reset length.
What the chip must provide is summarised here.

Rate change
~~~~~~~~~~~

A rate change is made by software in a TDD transmit-off gap, with ``dclk_a`` and ``dclk_b`` both running:

#. The register master writes ``CLOCK.rate`` with the other rate. The write response comes at the old rate.
#. In the next ``aclk`` cycle the bridge passes the new rate to the clock switch, which closes the running leg, waits until its enable is seen off, and opens the other leg.
#. ``core_clk``, ``aclk`` and ``aclk_out`` stop for a few cycles in between, and the bridge accepts no AXI address until the switch is done.
#. ``RATE_DONE`` is set when the new leg runs, and ``CLOCK.rate`` then reads the new rate.
#. Samples presented while ``core_clk`` is stopped are lost, and the branch outputs are correct again within 64 cycles of the new clock, which is 52.1 ns into mode A and 65.1 ns into mode B.

The transmit-off gap must therefore cover the switch and those 64 cycles.
No ``core_clk`` pulse is shorter than 407 ps, the phase of ``dclk_a``.
The zero-delay clock-switch simulation of the final netlist shows this at all 16 ``dclk_b`` phase offsets, with correct outputs after every switch.
The same runs with SDF from the sign-off extraction pass all 16 offsets at SS, TT and FF.
With delays the steady ``core_clk`` pulses of mode A are shorter than 407 ps, because the rise and fall of the combining stage differ.
Their low pulses are 406 ps at SS and 404 ps at TT and FF (at offset 0 at SS, 1,622 pulses are under 407 ps), and the high pulses 407 to 409 ps.
Switching pulses are therefore judged against the steady pulses of the same run, and none is shorter: the shortest switching low pulse is 406 ps at SS and 404 ps at TT and FF, at every offset (``make signoff`` at ``bc9ff98``).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - The length assumes running
     - Clears
     - Keeps
   * - ``rst_n``
     - 55 ns
     - ``dclk_a``, the running converter clock and ``fb_clk``
     - core, register bridge and clock switch handshake
     - the rate, the macro contents, the feedback front end
   * - ``fb_rst_n``
     - 16 ns
     - ``fb_clk``
     - feedback record state and handshake
     - everything on ``core_clk`` and ``aclk``

Both resets are asserted asynchronously and released through synchronisers, and either may be asserted at any time, alone or together.
While ``rst_n`` is low the AXI slave holds every READY and VALID output low and the sample inputs are ignored, and while ``fb_rst_n`` is low the feedback inputs are ignored.
``rst_n`` gates the five READY and VALID outputs through one gate each, also in the first reset, and the constraints bound that path with the outputs' delay to one ``aclk`` period, so every ``aclk_out`` edge that comes a period or more after the fall sees them low.
The READY outputs rise within three ``aclk`` cycles after ``rst_n`` is released.

At power-up the switch comes up through ``rst_n``, opening its ``dclk_a`` leg within the reset, so ``dclk_a`` must run during the first reset.
A power-up state that already holds one running ``dclk_b`` leg is kept, so software must read ``CLOCK.rate`` after power-up and write it if needed.
From a random power-up state ``core_clk`` can carry short pulses while ``rst_n`` is still low, down to 101 ps in the zero-delay switch simulation and 51 ps in the SDF runs at TT and FF (53 ps at SS).
``aclk_out`` is derived from ``core_clk``, so the register master should not rely on ``aclk_out`` before ``rst_n`` is released.

Test mode and scan
------------------

Scan is mux-D, in eight chains stitched by location, with lock-up latches where a chain passes between clock trees.
The macros are not on the chains.
A pattern was shifted through all eight chains of the final netlist, 997 to 998 registers each, with 1,190 bits compared per chain and none wrong or unknown.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Held in the functional modes
   * - ``test_mode``
     - static, selects ``scan_clk`` for every register
     - low
   * - ``scan_en``
     - shift enable, timed against ``scan_clk``
     - low
   * - ``scan_clk``
     - 100 MHz shift clock
     - low
   * - ``scan_in[7:0]``
     - chain inputs
     - any constant level
   * - ``scan_out[7:0]``
     - chain outputs
     - ignored, they carry chain data only in shift

The functional constraints hold ``test_mode`` and ``scan_en`` low by case analysis, so the functional timing is valid only while the chip holds them low.
``scan_in[k]`` and ``scan_out[k]`` stand beside each other on the north edge.
``scan_en`` and ``test_mode`` each enter through a buffer beside the pin and reach their loads through a buffer tree built at placement, so the chip drives one buffer input on each, with the pin load given in the Liberty views.

Entering and leaving test mode (the implementation plan, section Entering and leaving test mode, and the interface specification, section Test mode):

* ``rst_n`` must be low and ``scan_clk`` held low while ``test_mode`` changes, and ``scan_clk`` must stay low for 10 ns after the change.
* ``dclk_a`` and ``dclk_b`` must be running or held low in test mode, because a switch gate whose clock stops high holds the core clock high.
* After a scan test ``rst_n`` must stay low for its 55 ns after ``test_mode`` falls, and the switch then comes up in mode A as at power-up.

Shift timing in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA passes no rising edge through a kit ICG cell whose ENA or SE is held at 1.
In shift, ``test_mode`` holds the enable of the scan leg's clock gate at 1, so without a correction every register behind that gate is untimed in OpenSTA, while sign-off times it.
From ``4c7352e`` on, the shift SDC that ``make handoff`` writes carries two lines that release those pins:

.. code-block:: tcl

   set_logic_dc [get_pins {u_clock_switch.u_gate_scan.u_icg/ENA}]
   set_logic_dc [get_pins {u_capture.u_fbmem_clock_switch.u_rclk_gate.u_icg/SE}]

A chip-level shift analysis in OpenSTA needs the same two lines for each instance, with the instance path in front of each pin (``flow/lib/shift_view.tcl`` holds them for the block).
The committed shift views were built with these two lines, so they have the rise delay from ``scan_clk`` to ``aclk_out`` at SS, TT and FF.

Estimates
---------

The SRAM macros have typical-only timing and power views.
The figures that rest on them are estimates, whatever corner they name:

.. list-table:: Figures that rest on the SRAM views (layout of flow ``6e54348``)
   :header-rows: 1

   * - Figure
     - Value or place
   * - Setup and hold on every path to or from a macro, at every corner
     - included in the sign-off slack, with twice the standard derate on macro cells (0.90 early, 1.10 late)
   * - Worst hold at a macro pin at FF, both functional modes (a results macro's write data input)
     - +5.2 ps
   * - Minimum-period margin at the capture macro clock pins, every corner
     - 656.8 ps in mode A, 860.3 ps in mode B
   * - Total, macro and four-instance power
     - the Power table
   * - Static IR drop and the margin left for the chip grid
     - the Static IR drop table
   * - Any arc of the Liberty abstracts whose path touches a macro
     - as built by ``make handoff``

Open items
----------

No check of the sign-off command is open on this layout, and its pending list holds only the compensated-table finding SR-1.
The project's own reports of the run pass: clock report, cell report, hand-off comparison, scan shift, zero-delay and SDF clock-switch runs, and the four-state runs on the RTL and on the final netlist (control outputs known from 11.803 ns).

.. list-table:: Open on the layout of flow ``6e54348``
   :header-rows: 1

   * - Item
     - Figure
     - Effect on integration
   * - Compensated outphasing table (SR-1)
     - a model finding for a proposed later release
     - none for this release

Compensated derivative ``dessiatine_comp``
------------------------------------------

The derivative (release 1.1, specified in the derivative's plan and interface specification) has the ports, clocks, modes and port budgets of the block above, two more macros and its own outline.
Its drop, clock and timing figures below come from its layout of flow ``f7e31c6`` (the mended RTL of ``f27be88`` in the frozen outline) and the ``make signoff BLOCK=dessiatine_comp`` run on it at ``079ab7f`` (run record "Reset handshakes and feedback hand-back"); outline and pins are those of its frozen floorplan, which that layout keeps.

.. list-table:: Outline of the derivative (frozen floorplan, ``make floorplan BLOCK=dessiatine_comp``)
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um^2)
   * - Die
     - 261.522
     - 175.770
     - 45,968
   * - Core
     - 257.202
     - 171.450
     - 44,097

The core sits 2.16 um inside the die on every side, and pins and layers follow the rules of the block above.
The pin order is that of the block above, on these spans:

.. list-table:: Pin sides of the derivative in die coordinates (placed database, pin origins)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - West
     - 34
     - M4
     - y 35.9 to 64.4
   * - East
     - 66
     - M4
     - y 42.6 to 112.8
   * - South
     - 67
     - M5
     - x 105.4 to 156.1, ``fb_clk`` at 130.8
   * - North, AXI, reset, test and scan
     - 142
     - M5
     - x 57.9 to 81.2, at a 0.166 um pitch
   * - North, ``dclk_a`` and ``dclk_b``
     - 2
     - M5
     - x 130.3 and 131.2

The power record stands in the north-west row, west of the north pins, so the north pin group starts 23 um further east than on the block above and is packed closer.
No pin stands over a macro except ``dclk_a`` and ``dclk_b``.

The supply scheme is that of the block above: M9 straps 2.0 um wide on a 10.8 um pitch, VSS centred 4.0 um and VDD 7.0 um from the core's west edge, 24 straps per net over the wider core.
The chip grid lands on them from above with an east-west pair of VDD and VSS straps every 43.2 um, which gives 96 feed points per net (``signoff/power_sources_comp.py``).
The macros draw 33.4 mW by the kit's figures against 31.2 mW for the block above, since the in-phase table adds 1.2 mW and the power record 1.0 mW.

Its static drop, from the sign-off ir check with ideal supplies at those 96 points of each net and the power of the mode A workload (135.1 mW at TT, an estimate), leaves less to the chip grid than the block above, because the second table sits beside the first at the west edge:

.. list-table:: Static IR drop of the derivative, an estimate (layout of flow ``f7e31c6``, sign-off ir check)
   :header-rows: 1

   * - Rail
     - Block drop
     - Worst point
     - Left for the chip grid
   * - VDD
     - 2.12% (14.8 mV)
     - in-phase table macro
     - 0.88% (6.2 mV)
   * - VSS
     - 2.23% (15.6 mV)
     - quadrature table macro
     - 0.77% (5.4 mV)

The chip grid must keep its own drop at every feed point of the derivative within the last column, which is 0.5 to 0.6 points less than for the block above.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The derivative has the clocks, modes and constraint files of the block above, so the port budgets in Port timing apply unchanged.
The table gives the mean clock arrival at its port registers and, in brackets, the arrival at the register farthest from it, as for the block above.

.. list-table:: Clock arrival at the port registers of the derivative in ps (layout of flow ``f7e31c6``, sign-off clocks check)
   :header-rows: 1

   * - Clock (port registers)
     - Mode
     - SS
     - TT
     - FF
     - Spread and limit (ps)
   * - ``core_clk`` (100)
     - A
     - 270.0 (286.9)
     - 215.3 (231.3)
     - 187.8 (203.6)
     - 16.8 against 40.7
   * - ``core_clk`` (100)
     - B
     - 278.4 (295.2)
     - 223.0 (239.0)
     - 195.3 (211.0)
     - 16.8 against 50.9
   * - ``aclk`` (116)
     - A
     - 316.6 (312.4)
     - 245.0 (241.5)
     - 207.0 (203.6)
     - 4.2 against 81.4
   * - ``aclk`` (116)
     - B
     - 325.0 (320.8)
     - 252.7 (249.2)
     - 214.5 (211.1)
     - 4.2 against 101.7
   * - ``fb_clk`` (65)
     - A and B
     - 201.2 (195.4)
     - 155.3 (150.9)
     - 131.1 (127.4)
     - 5.8 against 81.4
   * - ``scan_clk`` (8413)
     - shift
     - 319.7 (156.3)
     - 258.0 (124.0)
     - 226.2 (106.9)
     - 163.4 against 500.0

.. list-table:: Insertion of the derivative at SS in ps, skew in brackets (layout of flow ``f7e31c6``, ``make clock-report`` with the sign-off extraction)
   :header-rows: 1

   * - Domain
     - Clock pins
     - Mode A
     - Mode B
   * - ``core_clk``
     - 8,139
     - 271.4 to 325.9 (54.6)
     - 278.4 to 333.0 (54.6)
   * - ``aclk``
     - 195
     - 342.4 to 350.9 (8.5)
     - 349.4 to 357.9 (8.5)
   * - ``fb_clk``
     - 208
     - 209.6 to 278.7 (69.1)
     - 209.6 to 278.7 (69.1)

Core insertion stays within the 350 ps cap with 17.0 ps to spare in mode B, and ``aclk`` 62.1 ps within its 420 ps cap.

Its hand-off views (``handoff/dessiatine_comp.lef``, ``handoff/dessiatine_comp_pins.tsv`` and ``handoff/comp/lib``, one Liberty view per mode and corner, each written in a session with one corner loaded) carry the port arcs for chip-level timing, and ``make handoff BLOCK=dessiatine_comp`` builds the rest of the views in ``build/comp/handoff``.

Registers and windows
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name or window
     - Use
   * - 0x00
     - ``ID``
     - 0x4450_1T01; bit 12 tells the derivative from release 1.0
   * - 0x34
     - ``INPHASE.enable``
     - 1 takes a(p) from the in-phase table; cleared by ``rst_n``
   * - 0x0200 - 0x02FF
     - in-phase table
     - 64 words, written only while ``STATUS[23]`` is 1
   * - 0x8000 - 0x8FFF
     - power record
     - p16 of each captured sample, read only, refused while a capture or a correlation runs

Software sequence
~~~~~~~~~~~~~~~~~

#. With ``CTRL.run`` at 0, load the quadrature window (0x0100) and the in-phase window (0x0200).
#. Write 1 to ``INPHASE.enable``, then set ``CTRL.run``.
#. After every ``rst_n``, write 1 to ``INPHASE.enable`` again before setting ``CTRL.run``.
   The reset keeps both tables, the captured record and the power record, but clears the enable, which forces a = 1/2.

A driver written for release 1.0 runs unchanged, with a = 1/2, and gets the release 1.0 branches within one LSB for tables that keep x1 below full scale.
The branch outputs come one cycle later than in release 1.0, 18 cycles after the sample, and ``FB_DELAY`` keeps its meaning.

Clip monitor ECO ``dessiatine_eco1``
------------------------------------

Release 1.2 (the ECO's specification) is release 1.0 with a sticky clip bit per branch, built as a functional ECO on release 1.0's routed layout.
It keeps release 1.0's design name, ports, pins, outline, clocks, modes and port budgets, and every placed cell of release 1.0, so it drops into the place of release 1.0 without a change at the top.
Its hand-off views stand in ``handoff/eco1`` (``dessiatine.lef``, ``dessiatine_pins.tsv`` and the Liberty views in ``lib``), under the design name ``dessiatine``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - 0x00
     - ``ID``
     - 0x4450_0T02; ``ID[7:0]`` tells the ECO (0x02) from release 1.0 (0x01)
   * - 0x0C
     - ``STATUS[9]`` ``CLIP1``, ``STATUS[10]`` ``CLIP2``
     - set when a valid sample of branch 1 or 2 has a component at 0x7FFF or 0x8000, two core cycles after it reaches the ports; write 1 to clear
   * - 0x10
     - ``IRQ_EN[10:9]``
     - enables the clip bits onto ``irq``

The core reset clears both bits and both enables, so ``irq`` is low after reset.

Software sequence
~~~~~~~~~~~~~~~~~

#. After each coefficient update has committed (``STATUS[2]``), write 0x0000_0600 to ``STATUS`` to clear both clip bits.
#. Set ``IRQ_EN[10:9]`` to take ``irq`` on a clip.
#. On ``irq`` or a set bit, back off the drive of that branch before the next update, then clear the bit.

A release 1.0 driver runs unchanged, since the new bits read as zero until a branch clips and their enables reset to zero.

Port timing
~~~~~~~~~~~

``irq`` keeps its source, ``irq_level`` through the bridge's register in ``aclk``, and the budgets of every port are those of release 1.0.
The event registers tap the output port registers' QN nets beside them, which adds one gate input to each of those 64 nets, and the nets beside the new cells were routed again.
The ECO's ``mode_a`` Liberty views (``b103e43``) therefore give later clock-to-output arcs than release 1.0's (``b1bd810``) at the smallest load, in the first entry of each pin's first table:

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS
     - TT
     - FF
   * - ``out1_i``, ``out1_q``, ``out2_i``, ``out2_q`` (64 bits)
     - +2.9 to +18.9 ps
     - +2.3 to +14.2 ps
     - +2.0 to +11.0 ps
   * - ``out_valid``
     - +7.5 ps
     - +5.6 ps
     - +4.5 ps
   * - ``out_frame``
     - +2.1 ps
     - +1.7 ps
     - +1.5 ps

``irq``, like the AXI outputs, has no clock-to-output arc in the ``mode_a`` and ``mode_b`` views of either release, since it is timed against ``aclk_out`` inside the block with the budget given under port timing above.
The first entry of every other pin's first table moved by less than 0.5 ps in ``mode_a``, except ``scan_out[3]`` (+3.6 ps at SS) and ``scan_in[0]``, ``scan_in[4]``, ``scan_in[5]`` and ``scan_in[6]`` (+0.6 to +1.3 ps at SS); the other tables and modes were not compared.
A top that timed release 1.0's views with less margin than these at its receiving registers must time the ECO's views again.
