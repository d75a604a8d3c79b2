Dessiatine-DPD compensated derivative
=====================================

The derivative ``dessiatine_comp`` (release 1.1) forms both outphasing branches from two interpolated functions of the envelope power, x1,2 = s (a(p) +/- j g(p)), so that a table can follow a Chireix-compensated angle and still hold the branch envelope at r0.
Release 1.0 (``dessiatine``) fixes the in-phase part at s/2, and a compensated table then changes its branch envelope (0.707 r0 at 60 degrees, finding SR-1).
The derivative has the same ports, clocks, modes, port budgets and goals as ``dessiatine``, two more macros, one more pipeline stage and its own outline.
It is built beside release 1.0, which keeps its RTL, bench, model behaviour, cases, constraints, flow scripts, plan and interface specification unchanged and stays signed off.

This document is the derivative's plan and interface specification.
Where it is silent, the plan and the interface specification of release 1.0 apply.
The change was designed in the plan ("Compensated outphasing table (proposed change)") and reviewed in the design review (CR-1 to CR-6, DV-01 to DV-03), and this document takes the fixes of both reviews.

Separator
---------

Functions and tables
~~~~~~~~~~~~~~~~~~~~

The processor chooses the angle theta_c(p) between x1 and s and loads two tables:

    a(p) = r0 cos(theta_c) / abs(s),   g(p) = r0 sin(theta_c) / abs(s),   so that p (a^2 + g^2) = r0^2.

The quadrature table holds g in the floating form of release 1.0 (hg = g / 2^k, segment 7 the asymptote r0 / sqrt(m)).
The in-phase table holds a directly, without the factor 2^k, in [0, 2).
Its segment 7 holds a fitted at k = 7 and serves every k >= 7.
Both tables take the same address ``{segment[2:0], entry[2:0]}`` and the same fraction f, and are read in the same cycle.
The in-phase value is interpolated like hg, ha = clamp(v + ((d * f) >>> 4), 0, 65535).

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Bits [27:12]
     - Bits [11:0]
     - AXI window
   * - quadrature (release 1.0 table)
     - ``fakeram7_64x28``, ``u_datapath.u_outphase_table.u_table``
     - value of hg, unsigned Q1.15
     - slope of hg, signed Q0.11
     - 0x0100 - 0x01FF
   * - in-phase
     - ``fakeram7_64x28``, ``u_datapath.u_outphase_table.u_inphase_table``
     - value of a, unsigned Q1.15
     - slope of a, signed Q0.11
     - 0x0200 - 0x02FF

The in-phase macro has no reset contents, and a release 1.0 driver loads only the quadrature window.
The in-phase enable (``INPHASE.enable``) is therefore held in a register of its own and cleared by ``rst_n``.
While it is 0, ha is forced to 0x4000 (a = 1/2) for every sample.
Software sets it after loading the in-phase window, and again after every core reset, which keeps the macro contents but clears the enable.

Branch formation
~~~~~~~~~~~~~~~~

With ha and hg from the tables and k from the normalisation:

    u_i = s_i * ha,   u_q = s_q * ha                          (signed products, not shifted)
    w_i = (s_i * hg) << k,   w_q = (s_q * hg) << k
    x1_i = sat16((u_i - w_q + 2^14) >>> 15),   x1_q = sat16((u_q + w_i + 2^14) >>> 15)
    x2_i = sat16((u_i + w_q + 2^14) >>> 15),   x2_q = sat16((u_q - w_i + 2^14) >>> 15)

Each component is rounded once from the exact sum of two products, and x2 is the mirror image of x1 about s.
A valid sample with p = 0 gives x1 = (0, r0) and x2 = (0, sat16(-r0)), and a cycle without a valid sample gives zeros.
The bit-exact reference is the model's separator at level ``dessiatine_comp``.

Release 1.0 forms x2 as s - x1, so with the enable at 0 the branches equal those of release 1.0 to within one LSB only while x1 stays below full scale.
For the generated ideal table this holds up to ``R0`` = 0x7FC0.
At ``R0`` = 0x7FFF the sample s = (8587, 1195) gives x2 = (8782, -31654) against (8782, -31572) from release 1.0, because release 1.0 subtracts the saturated x1 (CR-4).
The derivative's x2 is the correct mirror image, so the design does not follow release 1.0 there.

Accuracy
~~~~~~~~

Errors da in a and dg in g move x1 by s (da + j dg), and both the envelope and the angle error are at most sqrt(ea^2 + eg^2), where ea = abs(s) abs(da) and eg = abs(s) abs(dg).
Each function gets 0.35% of r0, which holds the branch to 0.5% in envelope and 0.29 degrees in angle.
Quantisation of the table words (value LSB, slope code, the truncating shift of d f and the single output rounding) adds up to about 0.05% of r0 at the branch, of which 0.035% comes from half a slope code at m near 4 (CR-6).
The totals below come from the bit-exact separator and include it.

Address 3 holds the point where hg falls to zero with an infinite slope.
Its envelope stays within 0.6% of r0, but its angle can be off by degrees, because the line there is fitted to the envelope.
Every other address is held to 0.5% in envelope and 0.29 degrees in angle.

The figure ``envelope_error_pct`` is the worst of abs(abs(x) - r0) / r0 over both branches, in percent, taken over the valid samples of a run while a law table is loaded and enabled, in steady state (after the first output of the first sample read under that table, and outside any reset or rate switch).
The locked goal is at most 0.6%.

Pipeline
--------

The in-phase products take s without the shift, and ha arrives with hg.
Each output now sums five rows (two products in carry-save form and the rounding constant), so branch generation gains one stage, and the latency is 18 core cycles from the port register to the output register.

.. list-table::
   :header-rows: 1

   * - Item, for a sample presented at the ports in cycle n
     - Release 1.0
     - Derivative
   * - Branch outputs presented
     - n + 17
     - n + 18
   * - ``R0`` value used by branch generation
     - cycle n + 10
     - cycle n + 11
   * - Coefficient ready flag tested for a frame sample
     - cycle n + 9
     - cycle n + 10
   * - Feedback start flag toggles
     - n + 13 + D
     - n + 14 + D

The table-free flag still looks at the first six stages, and a table access is answered two cycles after ``mem_req``.
p16 runs one stage further to the predistorters and on to the separator output, where it meets x1 and x2 for the capture.

Capture, power record and correlation
-------------------------------------

With a different from 1/2 the branches sum to 2 s a, so the correlation engine can no longer rebuild P16 from abs(x1 + x2)^2.
The capture therefore records the predistorter's own p16 beside each sample, in a power record.

.. list-table::
   :header-rows: 1

   * - Record
     - Macros
     - Word n holds
     - AXI window
   * - capture (release 1.0)
     - eight ``fakeram_256x64``
     - x1_i in [15:0], x1_q in [31:16], x2_i in [47:32], x2_q in [63:48] of sample n
     - 0x4000 - 0x7FFF
   * - power
     - one ``fakeram_256x128``, ``u_capture.u_power_record.u_sram``
     - p16 of samples 8n to 8n + 7, sample 8n + j in [16j + 15:16j]
     - 0x8000 - 0x8FFF, four AXI words each, least significant first

A gather register holds seven values, and the eighth is written with them, so the power macro is written once in eight cycles.
A captured cycle without a valid sample records p16 = 0, as its branches are recorded as zeros.
A capture that ends or is aborted inside a word writes that word with zeros in the lanes it did not reach.

The engine reads power word n / 8 together with capture word n and takes lane n mod 8, so P16(n) is the p16 recorded with sample n.
This equals the predistorter's p16 for every captured sample and any pair of tables.
The two squares of release 1.0 and the adds after them are removed.
P16 waits six stages where the squares delivered it, so the pass length and the ``corr_busy`` count stay as in release 1.0.

Memories
--------

The derivative holds 22 macros, the 20 of release 1.0 and two more (CR-1).
Neither folds into an existing macro, because the 64-bit capture word is full and a 28-bit table word packed with both functions leaves 1.37% of r0 against 0.5%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Power (mW)
   * - ``fakeram_256x64``
     - 8
     - capture record
     - 16.72 x 42.0
     - 2.0 each
   * - ``fakeram7_128x64``
     - 8
     - feedback record
     - 16.72 x 21.6
     - 1.5 each
   * - ``fakeram_256x128``
     - 2
     - correlation results, power record
     - 16.72 x 84.0
     - 1.0 each
   * - ``fakeram7_256x32``
     - 2
     - coefficient libraries
     - 8.36 x 42.0
     - 0.5 each
   * - ``fakeram7_64x28``
     - 2
     - quadrature table, in-phase table
     - 14.63 x 6.0
     - 1.2 each

Interface
---------

The ports, clocks, resets, port timing and AXI rules are those of release 1.0.
The registers and windows below are added or changed.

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
     - 0x4450_1T01
     - block identity, T = TAPS in [11:8]; bit 12 marks the derivative
   * - 0x34
     - ``INPHASE``
     - [0] ``enable``
     - RW
     - 0
     - 1 takes a from the in-phase table; 0 forces a = 1/2

.. list-table::
   :header-rows: 1

   * - Byte address
     - Window
     - Access
     - Contents
   * - 0x0200 - 0x02FF
     - in-phase table
     - read, write while stopped
     - 64 words, bits [27:0]
   * - 0x8000 - 0x8FFF
     - power record
     - read
     - 256 words of 128 bits, four AXI words each, least significant first

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI access to the in-phase window while ``STATUS[23]`` is 0
     - SLVERR, nothing changes
   * - AXI write to the in-phase window with any strobe low
     - SLVERR, nothing changes
   * - AXI read of the power window while a capture or a correlation runs
     - SLVERR
   * - AXI write to the power window
     - SLVERR
   * - ``INPHASE`` written while the datapath runs
     - the register changes at once; samples already past the table read may use either value

``rst_n`` also clears ``INPHASE.enable`` and keeps both tables and the power record.

Software sequence
~~~~~~~~~~~~~~~~~

#. With ``CTRL.run`` at 0, write the quadrature window and then the in-phase window.
#. Write 1 to ``INPHASE.enable``.
#. Set ``CTRL.run``.
#. After every ``rst_n``, write 1 to ``INPHASE.enable`` again before setting ``CTRL.run``; the tables need no reload.

A release 1.0 driver, which never writes ``INPHASE``, gets the release 1.0 branches within one LSB for any table that keeps x1 below full scale.
Software tells the derivative from release 1.0 by ``ID[12]``.

Floorplan
---------

The outline is a 3:2 rectangle at 53% starting utilisation, sized from the derivative's own first synthesis by the rule of release 1.0, and frozen with its RTL (CR-2).
About 44,000 um^2 of core is expected.

The in-phase table stands beside the quadrature table in the west-centre separator.
The power record stands between the separator and the correlation engine, with its pins toward the engine.
No pin stands over a macro except ``dclk_a`` and ``dclk_b``, and the AXI register slices and the ``aclk_out`` leaf stay beside the north pins (DV-02).
The grid is designed for the second 1.2 mW table beside the first, and the IR margin left to the chip grid is recomputed for the derivative.
