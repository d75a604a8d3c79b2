Dessiatine-DPD interface specification
======================================

This note specifies what is seen at the ports and registers of ``dessiatine``, fully enough to verify the block from its ports.
The numerical behaviour of the datapath, capture and correlation is in the implementation plan (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dclk_a``
     - in
     - 1
     -
     - 1,228.8 MHz converter clock, mode A
   * - ``dclk_b``
     - in
     - 1
     -
     - 983.04 MHz converter clock, mode B
   * - ``rst_n``
     - in
     - 1
     - async
     - core, register bridge and clock switch reset, active low
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - ``core_clk``
     - input sample, Q1.15
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - the sample is valid
   * - ``in_frame``
     - in
     - 1
     - ``core_clk``
     - first sample of a frame, meaningful only with ``in_valid``
   * - ``out1_i``, ``out1_q``
     - out
     - 16 each
     - ``core_clk``
     - branch 1 output, Q1.15
   * - ``out2_i``, ``out2_q``
     - out
     - 16 each
     - ``core_clk``
     - branch 2 output, Q1.15
   * - ``out_valid``, ``out_frame``
     - out
     - 1 each
     - ``core_clk``
     - ``in_valid`` and ``in_frame`` delayed with their sample; ``out_frame`` is high only with ``out_valid``
   * - ``fb_clk``
     - in
     - 1
     -
     - feedback clock, forwarded with the feedback data
   * - ``fb_rst_n``
     - in
     - 1
     - async
     - feedback front end reset, active low
   * - ``fb_i0``, ``fb_q0``, ``fb_i1``, ``fb_q1``
     - in
     - 16 each
     - ``fb_clk``
     - two feedback samples per cycle, sample 0 first
   * - ``fb_valid``
     - in
     - 1
     - ``fb_clk``
     - both feedback samples are valid
   * - ``aclk_out``
     - out
     - 1
     -
     - ``aclk`` forwarded to the register master
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``aclk_out``
     - write address, byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``aclk_out``
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1 each
     - ``aclk_out``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk_out``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk_out``
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1 each
     - ``aclk_out``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk_out``
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1 each
     - ``aclk_out``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``aclk_out``
     - read address, byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``aclk_out``
     - ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1 each
     - ``aclk_out``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk_out``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk_out``
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1 each
     - ``aclk_out``
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ``aclk_out``
     - level interrupt
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs, tied low in the RTL until scan insertion

Every register in the block is clocked on the rising edge.
No register has an asynchronous reset.
``aclk`` is ``core_clk`` divided by 2, so every AXI transfer is timed against ``aclk_out``.

Register bridge
---------------

The slave is AXI4-Lite with 32-bit data and a 16-bit byte address.
It serves one transfer at a time, and a write completes with its B handshake and a read with its R handshake before the next address is taken.
When a write and a read address are presented in the same ``aclk`` cycle, both addresses are taken on that edge and the write is served first, so the read returns the written value.
Otherwise transfers are served in the order of their address handshakes.
Byte strobes apply to registers.
A write to the table or a coefficient library with any strobe low gets SLVERR, because the macros have no byte enables.
Addresses are word aligned; bits [1:0] are ignored.

Responses are OKAY (0), SLVERR (2) and DECERR (3).
A refused access changes nothing, and a refused read returns zero data.
An address outside every window gets DECERR.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Window
     - Access
     - Contents
   * - 0x0000 - 0x00FF
     - registers
     - see below
     - control and status
   * - 0x0100 - 0x01FF
     - outphasing table
     - read, write while stopped
     - 64 words, bits [27:0]
   * - 0x0800 - 0x0BFF
     - coefficient library 1
     - read, write
     - 256 words
   * - 0x0C00 - 0x0FFF
     - coefficient library 2
     - read, write
     - 256 words
   * - 0x1000 - 0x1FFF
     - correlation results
     - read
     - 256 results of 128 bits, four words each, least significant first
   * - 0x2000 - 0x3FFF
     - feedback record
     - read
     - 1,024 words of 64 bits, two AXI words each, least significant first
   * - 0x4000 - 0x7FFF
     - capture record
     - read
     - 2,048 words of 64 bits, two AXI words each, least significant first

Registers
~~~~~~~~~

Fields not listed and W fields read as zero. A write to a RO field or to an unlisted field gets OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - [31:0]
     - RO
     - 0x4450_0T01
     - block identity, T = TAPS in [11:8]
   * - 0x04
     - ``CTRL``
     - [0] ``run``
     - RW
     - 0
     - 1 starts the datapath; while 0 the inputs are ignored and the outputs are zero
   * - 0x08
     - ``CLOCK``
     - [0] ``rate``
     - RW
     - kept
     - 0 selects ``dclk_a`` (mode A), 1 selects ``dclk_b`` (mode B); reads the running rate
   * - 0x0C
     - ``STATUS``
     - [8:0]
     - W1C
     - 0
     - sticky events, listed below
   * - 0x0C
     - ``STATUS``
     - [23:16]
     - RO
     -
     - live state, listed below
   * - 0x10
     - ``IRQ_EN``
     - [8:0]
     - RW
     - 0
     - ``irq`` is high while any enabled sticky bit is set
   * - 0x14
     - ``COEF``
     - [3:0] ``set1``, [7:4] ``set2``
     - RW
     - 0
     - sets to load for branches 1 and 2
   * - 0x14
     - ``COEF``
     - [8] ``load``
     - W
     -
     - writing 1 starts a load of both sets, those written in the same write
   * - 0x14
     - ``COEF``
     - [19:16], [23:20]
     - RO
     - 0
     - active set of branches 1 and 2 (the last committed)
   * - 0x18
     - ``CAPTURE``
     - [0] ``start``
     - W
     -
     - writing 1 starts a capture
   * - 0x1C
     - ``FB_DELAY``
     - [15:0]
     - RW
     - 0
     - coarse loop delay D in samples
   * - 0x20
     - ``CORR_N``
     - [11:0]
     - RW
     - 0x800
     - samples N per pass, 1 to 2,048
   * - 0x24
     - ``CORR_D``
     - [11:0]
     - RW
     - 0
     - residual delay d, signed, -2,048 to 2,047
   * - 0x28
     - ``CORR_CTRL``
     - [0] ``start``
     - W
     -
     - writing 1 starts the correlation
   * - 0x28
     - ``CORR_CTRL``
     - [15:8]
     - RO
     - 0
     - number of the pass that is running, or of the last pass
   * - 0x2C
     - ``R0``
     - [15:0]
     - RW
     - 0x5A82
     - branch amplitude r0 in Q1.15, used for a valid sample with p = 0
   * - 0x30
     - ``SCRATCH``
     - [31:0]
     - RW
     - 0
     - no function

``STATUS`` sticky bits, set by the event and cleared by writing 1:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``CAP_DONE``
     - a capture has ended, normally or aborted
   * - 1
     - ``CORR_DONE``
     - a correlation has written its last result
   * - 2
     - ``COEF_COMMIT``
     - both branches have taken a new set
   * - 3
     - ``CAP_GAP``
     - a captured cycle had no valid sample
   * - 4
     - ``FB_GAP``
     - ``fb_valid`` was low during a feedback record
   * - 5
     - ``FB_RESET``
     - ``fb_rst_n`` was asserted while the feedback side owned the macros; the capture was aborted
   * - 6
     - ``FB_TIMEOUT``
     - ``fb_clk`` stopped while the feedback side owned the macros; the capture was aborted
   * - 7
     - ``CORR_ERR``
     - a correlation start was refused for its N and d
   * - 8
     - ``RATE_DONE``
     - a rate change has finished

``STATUS`` live bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning when set
   * - 16
     - a capture is running
   * - 17
     - a correlation is running
   * - 18
     - a coefficient load is running
   * - 19
     - both shadows are loaded and wait for ``in_frame``
   * - 20
     - the feedback macros are owned by the feedback side
   * - 21
     - the running rate is mode B
   * - 22
     - ``run`` is set
   * - 23
     - the table is free for AXI access (``run`` is 0 and no sample is ahead of the table's output register)

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI table access while ``STATUS[23]`` is 0
     - SLVERR, nothing changes; the datapath reads the table every cycle
   * - AXI library access and the coefficient loader in the same cycle
     - AXI takes the macro and the loader reads in the next free cycle, so an AXI access can stall one loader; the ready flag still waits for both
   * - AXI write to a word that a running load reads
     - the shadow gets the old or the new word; the order is free
   * - ``COEF.load`` while a load runs or while ready is set
     - the load restarts from the first word, ready is cleared, and the earlier sets are never committed
   * - ``in_frame`` while ready is set
     - both branches commit on that sample, ready is cleared and ``COEF_COMMIT`` is set
   * - A write of 1 to ``CAPTURE.start`` while a capture or a correlation runs
     - SLVERR, nothing changes
   * - A write of 1 to ``CORR_CTRL.start`` while a capture or a correlation runs, whatever N and d
     - SLVERR, nothing changes
   * - A write of 1 to ``CORR_CTRL.start`` with N < TAPS, N > 2048, max(TAPS - 1, -d) > N - 1 or N - 1 + d > 2047
     - OKAY, ``CORR_ERR`` is set, no pass runs and no result is written
   * - AXI read of the capture or feedback window while a capture or correlation runs
     - SLVERR; in particular the bus never waits on ``fb_clk``
   * - AXI read of the results window while a correlation runs
     - SLVERR
   * - AXI write to the results, feedback or capture window
     - SLVERR
   * - ``CLOCK.rate`` written with the running rate
     - OKAY, no switch
   * - ``CTRL``, ``FB_DELAY``, ``CORR_N`` or ``CORR_D`` written while the unit that uses them runs
     - the register changes; the running capture or correlation keeps the values it took at its start, and ``run`` takes effect at the input register

Rate change
-----------

A write of ``CLOCK.rate`` with the other rate completes its B handshake at the old rate.
The bridge passes the new rate to the clock switch in the ``aclk`` cycle after that handshake.
The clock switch then closes the running leg, waits until its enable is seen off, and opens the other leg.
``core_clk`` and ``aclk`` stop for a few cycles in between, and no AXI address is accepted until the switch is done.
The bridge takes the next address once ``CLOCK.rate`` reads the new rate, so a read that follows the write always returns it.
``RATE_DONE`` is set when the new leg runs.
Samples presented while ``core_clk`` is stopped are lost. The outputs stay correct until ``core_clk`` stops, are free in the first 64 cycles of the new clock, and are correct from then on.
Rate changes are made in a TDD transmit-off gap, with both converter clocks running.
Neither leg of the switch ever gives ``core_clk`` a high or low pulse shorter than the phase of the faster converter clock.

Resets
------

``rst_n`` and ``fb_rst_n`` are asynchronous inputs, each passed through a two-stage synchroniser into every clock that it resets, and applied synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - the datapath's valid and frame pipeline, the active coefficients (to the identity), the loader, capture control, correlation engine, register bank, AXI register slices and the switch's handshake
     - the rate (``CLOCK.rate`` and the running leg), the macros' contents, the feedback front end
   * - ``fb_rst_n``
     - the feedback record state and address, and the feedback side's handshake
     - the ``fb_clk`` activity toggle, the macros' contents, everything on ``core_clk`` and ``aclk``

``rst_n`` keeps the running leg of the clock switch, so a core reset in mode B stays in mode B.
Only when the switch has no single running leg (at power-up, or after an interrupted scan test) does it select ``dclk_a``.
Each converter leg handles ``rst_n`` in its own clock, through its own synchroniser:

* In reset the ``dclk_b`` leg never opens, and it stays open only while the ``dclk_a`` leg is seen closed.
* In reset the ``dclk_a`` leg stays open if it is open, and otherwise opens after it has seen the ``dclk_b`` leg closed for 8 of its cycles.
  By then the ``dclk_b`` leg is in reset itself, so an opening that was under way when ``rst_n`` fell has either completed, and is seen, or been dropped.
* The rate target on ``core_clk`` follows the running leg while ``rst_n`` is low, so the legs keep that leg when the reset ends.

The switch registers have no known value at power-up.
A power-up state that already holds exactly one running ``dclk_b`` leg is kept like a core reset in mode B, so software must read ``CLOCK.rate`` after power-up and write it if needed.

While ``rst_n`` is low the AXI slave holds every READY and VALID output low, and the sample inputs are ignored.
While ``fb_rst_n`` is low the feedback inputs are ignored.
Both resets may be asserted at any time, alone or together.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 55 ns and ``fb_rst_n`` for at least 16 ns.

* ``rst_n`` must first bring the switch up at power-up: two ``dclk_a`` cycles through the leg's reset synchroniser, 8 cycles with the ``dclk_b`` leg seen closed, one to set the leg's enable and one to open its gate, 12 x 0.814 = 9.8 ns.
* It then passes the two-stage synchroniser on ``core_clk`` and must be held for at least two ``aclk`` cycles, so that the AXI register slices see it: 2 + 4 = 6 core cycles, 6.1 ns in mode B.
  The rate target takes the running rate within these cycles.
* The datapath's valid and frame bits clear in one core cycle, 1.0 ns in mode B.
  The longest handshake it must clear, the macro handback, takes at most 2 ``fb_clk`` and 6 core cycles, 4.1 + 6.1 = 10.2 ns in mode B.
* The sum is 27.1 ns, and we double it for the asynchronous assertion and round up to 55 ns.
* ``fb_rst_n`` passes its two-stage synchroniser and clears the record state in one more cycle, 3 ``fb_clk`` cycles or 6.1 ns in mode B, doubled and rounded up to 16 ns.

The bridge takes its reset from the ``core_clk`` synchroniser through one ``aclk`` register, because ``aclk`` is synchronous with ``core_clk``.
That reset reaches the READY and VALID registers some ``aclk`` edges after ``rst_n`` falls, so ``rst_n`` also gates the five outputs directly, and the bridge takes its handshakes from the gated outputs.
Every ``aclk_out`` edge that comes one ``aclk`` period or more after the fall sees them low.
The READY outputs rise within three ``aclk`` cycles after ``rst_n`` is released, and a transfer presented from then on is accepted at once.

Test mode
---------

``test_mode`` selects ``scan_clk`` as ``core_clk``, ``aclk`` and the feedback clock, so only ``scan_clk`` runs any register.
The converter legs of the clock switch are forced off by ``test_mode`` ahead of their clock gates, and the scan leg's gate is enabled by ``test_mode`` directly, without a register.
The switch's own leg registers take ``scan_clk`` through test multiplexers, and ``aclk`` is taken from ``core_clk`` past the divider.
``rst_n`` must be asserted, and ``scan_clk`` held low, while ``test_mode`` changes.
After a scan test the switch registers hold whatever was shifted in, so ``rst_n`` must stay low for its minimum length after ``test_mode`` falls, and the switch then comes up as at power-up.
