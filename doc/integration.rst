Dessiatine-DPD integration notes
================================

Dessiatine-DPD is a flat ASAP7 hard block, placed four times on the chip, once per antenna path of the 4T4R transmit front end.
Samples from the crest-factor reduction (CFR) block enter on the west edge, the two predistorted branches leave on the east edge toward the DAC transport link, the observation receiver delivers feedback on the south edge, and the register master reaches the AXI4-Lite slave on the north edge.
The block is not signed off.
These notes give what chip integration needs to place, supply and time the four instances, from the latest runs at the time of writing.

Figures come from these runs, and each table names the run it uses:

* the sign-off run, which is the confirming ``make signoff`` on the routed layout of flow commit ``2e93d9b`` (SIGNOFF OPEN, 22 checks passed, 6 open), recorded in ``runs/signoff.rst``.
* the grid trial, which is the routed layout of that run with the power grid of ``e58c2ac`` inserted and the sign-off ir check run on it, recorded in ``runs/power_grid.rst``.

The figures will be replaced after the next sign-off run, which will carry the grid of ``e58c2ac`` and the clock tree and floorplan changes of ``a55aadb``.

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
The LEF is written from the database it was built from, so its supply pins show the grid of that database (see Supply pins).

Outline and pins
----------------

.. list-table::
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
The outline is frozen with the RTL, and the sign-off run held all four sizes as goals.
The long side runs east-west, and the edges named below are those of the block in R0.
Signals are routed on M1 to M7 only.
M8 and M9 carry nothing but the supply straps.

Every signal pin sits on the die edge, on a routing track.
Pins on the west and east edges are M4 shapes of 0.192 x 0.024 um, and pins on the north and south edges are M5 shapes of 0.032 x 0.192 um.
The exact order and positions are in ``handoff/dessiatine_pins.tsv``.
The ranges below are die coordinates taken from the pin order of the sign-off run's layout.

.. list-table::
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
The flow from ``e58c2ac`` on builds them as below.
The routed layout of the sign-off run still has the earlier grid, and a LEF built from it shows those straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow from ``e58c2ac`` (width on pitch, um)
     - Sign-off run layout (``2e93d9b``)
   * - M8, M9
     - 2.0 on 10.8, 1.0 spacing
     - 1.6 on 21.6, 0.8 spacing
   * - M7
     - 0.544 on 5.4
     - 0.544 on 10.8
   * - M6
     - 0.544 on 5.4
     - 0.288 on 5.4
   * - M5
     - 0.216 on 2.7
     - 0.120 on 5.4

In the new grid the M9 straps run the full core height, VSS centred 4.0 um and VDD 7.0 um from the core's west edge, then every 10.8 um, which gives 23 straps of each net.
In die coordinates the VSS straps are centred at x = 6.16 + 10.8 k and the VDD straps at x = 9.16 + 10.8 k, for k = 0 to 22.
The straps take at most 49% of the M8 tracks and 46% of the M9 tracks over the block (the flow's power grid stage on the floorplan database, ``runs/power_grid.rst``).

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
If the chip grid lands in another pattern, those constants must change and the ir check must be run again, because the block's drop below depends on where it is fed.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail for the drops of the block and the chip grid together.
The ir check gives the drop in percent of 0.70 V, with ideal supplies at the feed points and the mode A workload's power at TT.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop, grid trial
     - Left for the chip grid
     - Block drop, sign-off run layout
   * - VDD
     - 1.58% (11.0 mV, at the outphasing table macro)
     - 1.42% (9.9 mV at 0.70 V)
     - 5.85% (41.0 mV), nothing left
   * - VSS
     - 1.64% (11.5 mV, at feedback macro 1)
     - 1.36% (9.5 mV at 0.70 V)
     - 7.54% (52.8 mV), nothing left

The chip grid must therefore keep its own drop at every feed point within 1.42% on VDD and 1.36% on VSS.
The grid trial is the ir check alone on a copy of the routed layout with the new grid, so the layout's own ir check with the new grid has not run yet.
Both figures rest on the stated macro powers (see Estimates).

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Total power, mode A workload, TT
     - 126.4 mW
     - sign-off run, power check
   * - Of which macros (stated powers and Liberty)
     - 99.6 mW
     - same
   * - Of which clock network
     - 8.9 mW
     - same
   * - Of which leakage
     - 2.7 mW
     - same
   * - Four instances, mode A
     - about 506 mW
     - four times the total
   * - Power in mode B
     - not measured
     -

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
The table gives the mean and, in brackets, the register farthest from it, in ps.
All figures are from the sign-off run's clocks check on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Clock (port registers)
     - Mode
     - SS
     - TT
     - FF
   * - ``core_clk`` (100, sample inputs and branch outputs)
     - A
     - 256.5 (271.5)
     - 204.9 (219.5)
     - 178.9 (193.8)
   * - ``core_clk``
     - B
     - 256.4 (271.4)
     - 205.2 (219.8)
     - 179.5 (194.3)
   * - ``aclk`` (113, AXI)
     - A
     - 302.6 (299.8)
     - 234.9 (232.5)
     - 198.7 (196.3)
   * - ``aclk``
     - B
     - 302.5 (299.7)
     - 235.2 (232.7)
     - 199.2 (196.8)
   * - ``fb_clk`` (65, feedback inputs)
     - A and B
     - 217.3 (209.4)
     - 168.2 (162.3)
     - 142.5 (137.5)
   * - ``scan_clk`` (every register)
     - shift
     - 320.2 (163.7)
     - 259.4 (131.3)
     - 228.1 (114.2)

Every port-register group was within its spread limit in every mode and corner (``core_clk`` 15.0 ps against 40.7 ps in mode A and 50.9 ps in mode B).
The AXI ports are timed against ``aclk_out`` at its pin and the feedback inputs against ``fb_clk`` at its pin, so for those two interfaces the figures matter only inside the block.
In shift the spread reaches 156.5 ps, at the ``aclk`` divider register, against the check's 500 ps.

Insertion over the whole trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's caps (350 ps for ``core_clk`` from the ``dclk`` pins, 420 ps for ``aclk``, 350 ps for ``fb_clk``, 80 ps skew) apply to every register and SRAM clock pin.
The project's insertion report gives the derated late arrival at SS, so its figures are higher than those above and must not be mixed with them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Mode A, SS (ps)
     - Skew (ps)
     - Mode B, SS
     - TT and FF
   * - ``core_clk``
     - 266.7 to 305.2
     - 38.6
     - not measured on the routed layout
     - not measured
   * - ``aclk``
     - 329.7 to 333.4
     - 3.7
     - not measured on the routed layout
     - not measured
   * - ``fb_clk``
     - 224.3 to 263.0
     - 38.7
     - not measured on the routed layout
     - not measured

These come from ``make clock-report`` with the sign-off run's SS parasitics (``runs/signoff.rst``).
On the placed trees of the same flow, mode B gave the mode A figures within 0.1 ps (``runs/clock_trees.rst``), but no routed mode B figure exists.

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
Any skew that the chip adds between ``fb_clk`` and its data must come out of the block's own setup and hold margins on those inputs, which the sign-off run did not report separately.
``rst_n`` and ``fb_rst_n`` are asynchronous and carry no budget.
Inside the block they are bounded to one ``dclk_a`` period from the pin to the first synchroniser stage.

In the shift mode every data input (sample, feedback, AXI, ``scan_en`` and ``scan_in``) and every data output is timed at 20% of the 10 ns ``scan_clk`` period against the mean ``scan_clk`` arrival.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 4 fF.
A larger load on an output, or a weaker driver on an input, is outside what the block was timed for.

Measured port margins in the sign-off run (worst over all outputs, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Output setup SS / TT / FF
     - Output hold SS / TT / FF
   * - ``mode_a``
     - 308.8 / 356.1 / 382.1
     - 17.0 / 8.6 / 3.1
   * - ``mode_b``
     - 424.9 / 471.9 / 498.1
     - 17.0 / 8.6 / 3.1
   * - ``shift``
     - 7,388 / 7,465 / 7,510
     - 88.1 / 59.8 / 43.2

In the functional modes the worst output setup paths end at the branch outputs and the worst output hold paths at ``irq``.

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
The sign-off run's clock-switch simulations on the final netlist met this at 16 ``dclk_b`` phase offsets, with zero delay and with SDF at SS, TT and FF.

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
The READY outputs rise within two ``aclk`` cycles after ``rst_n`` is released.

At power-up the switch comes up through ``rst_n``, opening its ``dclk_a`` leg within the reset, so ``dclk_a`` must run during the first reset.
A power-up state that already holds one running ``dclk_b`` leg is kept, so software must read ``CLOCK.rate`` after power-up and write it if needed.
From a random power-up state ``core_clk`` can carry pulses down to 152 ps while ``rst_n`` is still low (sign-off run, zero-delay switch simulation).
``aclk_out`` is derived from ``core_clk``, so the register master should not rely on ``aclk_out`` before ``rst_n`` is released.

Test mode and scan
------------------

Scan is mux-D, in eight chains stitched by location, with lock-up latches where a chain passes between clock trees.
The sign-off run shifted a pattern through all eight chains on the final netlist, 992 to 993 registers each.
The macros are not on the chains.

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

Entering and leaving test mode (the implementation plan, section Entering and leaving test mode, and the interface specification, section Test mode):

* ``rst_n`` must be low and ``scan_clk`` held low while ``test_mode`` changes, and ``scan_clk`` must stay low for 10 ns after the change.
* ``dclk_a`` and ``dclk_b`` must be running or held low in test mode, because a switch gate whose clock stops high holds the core clock high.
* After a scan test ``rst_n`` must stay low for its 55 ns after ``test_mode`` falls, and the switch then comes up in mode A as at power-up.

Note that ``scan_en`` drives its 7,943 scan enables straight from the pin in the sign-off run's layout, which puts 10.7 pF on the chip's driver at FF.
Until the buffer tree of the ECO stage is in the layout, shift at 100 MHz does not meet timing (see Open items).

Estimates
---------

The SRAM macros have typical-only timing and power views.
The figures below rest on them and are estimates, whatever corner they name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup and hold on every path to or from a macro, at every corner
     - included in the slack figures, with twice the standard derate on macro cells (0.90 early, 1.10 late)
     - sign-off run
   * - Minimum-period margin at the capture macro clock pins, SS
     - 656.8 ps in mode A, 860.3 ps in mode B
     - sign-off run
   * - Macro power
     - 99.6 mW of the 126.4 mW
     - sign-off run
   * - Total power and the four-instance figure
     - 126.4 mW, about 506 mW
     - sign-off run
   * - Static IR drop
     - 1.58% VDD and 1.64% VSS
     - grid trial
   * - Any arc of the Liberty abstracts whose path touches a macro
     - as built by ``make handoff``
     - sign-off run parasitics

Open items
----------

The list is the one in the project's open-item file at the time of writing, which matches the sign-off run (six open checks and one model finding).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in the sign-off run
     - Effect on integration
   * - Timing
     - mode A SS setup -9.6 ps (6 endpoints), FF hold -11.2 ps in mode A and -45.8 ps in mode B, mode B SS hold -25.5 ps at the switch synchroniser, shift setup -110.9 ns and hold -195 ps
     - shift hold misses at ``scan_in`` and the AXI inputs, and the functional misses lie inside the block
   * - Static IR drop
     - 5.85% VDD and 7.54% VSS on the layout
     - the grid of ``e58c2ac`` gives 1.58% and 1.64% in the grid trial, and the next sign-off run must confirm it on the rebuilt layout
   * - Electrical limits on ``scan_en``
     - slew up to 295 ns on 7,943 loads, 10.7 pF at FF
     - the chip sees the full load on its ``scan_en`` driver until the ECO buffer tree is in the GDS
   * - Clock-pin slew at TT
     - 80.1 ps against 60 ps on 4 of 8,047 pins (feedback macro switch write-leg synchroniser)
     - none at the ports. ``a55aadb`` adds a buffer there (9 ps on the placement estimate), not yet routed
   * - Router marker
     - one M4 spacing marker between the two coefficient libraries
     - none at the boundary. ``a55aadb`` moves the libraries three M4 tracks apart, not yet routed
   * - RTL comparison
     - 1,531 of 7,973 registers differ by name in the random-cycle comparison
     - none, because the final netlist is proved equal to the synthesised one
   * - Compensated outphasing table
     - a model finding for a proposed later release
     - none for this release

The ECO stage that repairs setup, hold and the ``scan_en`` tree on the routed database has not yet routed clean, so the GDS of the sign-off run is the detailed route's.
