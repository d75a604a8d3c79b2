Dessiatine-DPD implementation plan
==================================

Dessiatine-DPD takes one complex sample per core clock cycle from the crest-factor reduction (CFR) block, splits it into two constant-envelope Chireix branches, predistorts each branch with a memory polynomial of orders 1 and 3, and drives both branches to the DAC transport link in the same cycle.
A capture unit, a two-clock feedback buffer and a correlation engine give the radio's control processor the normal equations from which it updates the coefficients.
The block runs at 1,228.8 MHz (mode A) or 983.04 MHz (mode B) on ASAP7, and is signed off in both modes and in scan shift on one layout.
The top module is ``dessiatine``.
Ports, registers and the memory map are in the interface specification (``doc/interface.rst``).

Number formats
--------------

Every complex sample is a pair of 16-bit two's-complement words in Q1.15, so full scale is 1.0 and one LSB is 2^-15.
We use these formats throughout the datapath.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - Input sample s = (I, Q)
     - 2 x 16
     - Q1.15 signed
     - from the CFR block
   * - Envelope power p = I^2 + Q^2
     - 32
     - unsigned, value p / 2^30
     - at most 2^31 (I = Q = -32768)
   * - Reduced power p16 = p >> 16
     - 16
     - unsigned, value p16 / 2^14
     - used by the predistorter and the correlation engine
   * - Table value v
     - 16
     - unsigned Q1.15
     - word bits [27:12]
   * - Table slope d
     - 12
     - signed Q0.11, change over one entry
     - word bits [11:0]
   * - Interpolated h
     - 16
     - unsigned Q1.15
     - clamped to 0 .. 65535
   * - Branch samples x1, x2
     - 2 x 16 each
     - Q1.15 signed
     - saturated
   * - Coefficients c1, c3
     - 2 x 16 each
     - Q2.14 signed, unity is 0x4000
     - one 32-bit word, real part in [15:0]
   * - Branch outputs y1, y2
     - 2 x 16 each
     - Q1.15 signed
     - rounded and saturated
   * - Correlation results
     - 2 x 48
     - signed integers, sign-extended to 64 bits
     - wrap on overflow, which cannot occur for N <= 2048

Rounding is always round half up, written as ``(a + 2^(n-1)) >>> n``, and ``>>>`` is an arithmetic shift.
``sat16`` clamps to -32768 .. 32767.

Separator
---------

The ideal Chireix branches of s with branch amplitude r0 are

    x1 = s/2 + j s g(p),   x2 = s - x1,   g(p) = sqrt(r0^2 / p - 1/4).

Forming x2 as s - x1 makes x1 + x2 = s hold bit-exactly for any table contents, which the correlation engine relies on.

Floating-form table
~~~~~~~~~~~~~~~~~~~

g(p) grows without bound as p falls, while s g stays bounded, so the table is addressed in floating form.
Let c be the count of leading zeros of the 32-bit p, k = floor(c / 2) the count of leading zero pairs, and m = p << 2k the mantissa, so that m / 2^30 lies in [1, 4).
Then g = 2^k h_k(m) with

    h_k(m) = sqrt(r0^2 / m - 4^-(k+1)),   m taken as m / 2^30,

and j s g is formed as j (s h) shifted left by k.
As k grows, h_k(m) tends to r0 / sqrt(m), which does not depend on k.
That limit is the asymptote g = r0 / abs(s) written in the same floating form.

The 64 entries are split into 8 segments of 8 entries:

* Segments 0 to 6 hold h_k for k = 0 to 6.
* Segment 7 holds the asymptote r0 / sqrt(m) and serves every k >= 7, that is every p below 2^-12 of full-scale power (abs(s) below 1/64).
* Within a segment, entries 0 to 3 cover m in [1, 2) in steps of 1/4 and entries 4 to 7 cover m in [2, 4) in steps of 1/2.
  The entry is ``{0, m[29:28]}`` when m[31] is 0 and ``{1, m[30:29]}`` when m[31] is 1.
* The interpolation fraction f is the 8 bits below the entry bits: ``m[27:20]`` when m[31] is 0 and ``m[28:21]`` when m[31] is 1.

The table address is ``{segment[2:0], entry[2:0]}`` with segment = min(k, 7).
Each 28-bit word holds the value v in [27:12] and the slope d in [11:0].
The interpolated value is

    h = clamp(v + ((d * f) >>> 4), 0, 65535)

where d * f is a signed 12 x 8 product in Q0.19, so the shift aligns it to the value's Q1.15.

Error budget
~~~~~~~~~~~~

Linear interpolation over an entry of width w in m leaves a chord error of about w^2 h''(m) / 8.
For the asymptote, h'' = 0.75 r0 m^-2.5, so the worst entry (m = 1, w = 1/4) errs by 0.59% of r0 on its chord.
The processor loads a minimax line for each entry (value and slope chosen to halve the chord error), which gives 0.3%.
The entries in [2, 4) are twice as wide but h'' is 5.7 times smaller there, so they err by 0.4% on the chord and 0.2% as minimax lines.
The asymptote replaces h_k by r0 / sqrt(m) for k >= 7, which raises the branch envelope by a factor of about 1 + p / (8 r0^2).
At p = 2^-12 and r0 = 0.5 that is 0.012%.
The slope quantisation adds at most 2^-12 of full scale, and the product rounding in branch generation one LSB.
We therefore budget 0.5% of r0 (-46 dB) for the branch envelope error of an ideal table, which the bench's envelope check holds.

The table generator in ``model/table.py`` fits each minimax line to the branch envelope rather than to h, because an error in h matters little where h is small.
Over a sweep of every fraction step of every entry (66,860 samples at r0 = 0x5A82) the worst branch envelope error is 0.263% of r0, except in the last entry of segment 0.
That entry (address 3, abs(s) from 1.323 to 1.414 of full scale, reachable only near the diagonals) holds the point where h_0 falls to zero with an infinite slope.
No straight line keeps it within 0.5%, and the generated line gives 0.534% (a line fitted to h gives 1.47%).
The bench therefore holds address 3 to 0.6% of r0 and every other address to 0.5%.
Entries 5 to 7 of segment 0 are never addressed, because p cannot exceed 2^31, and entry 4 is reached only by p = 2^31.

Branch generation
~~~~~~~~~~~~~~~~~

With h from the table and k from the normalisation:

    a = (s_i * h) << k,   b = (s_q * h) << k         (signed 33-bit products, shifted in 49 bits)
    qa = (a + 2^14) >>> 15,   qb = (b + 2^14) >>> 15
    x1_i = sat16((s_i >>> 1) - qb),   x1_q = sat16((s_q >>> 1) + qa)
    x2_i = sat16(s_i - x1_i),          x2_q = sat16(s_q - x1_q)

With a table that keeps abs(x1) below full scale the saturations never act, and x1 + x2 = s exactly.

Two special cases are fixed here:

* A valid sample with p = 0 has no direction, and the product j s g is zero.
  Such a sample gives x1 = (0, r0) and x2 = (0, -r0), with r0 from the ``R0`` register, so both branches keep their envelope and still sum to s = 0.
  r0 is read as a signed Q1.15 word and x2 follows the general rule x2 = sat16(s - x1), so ``R0`` = 0x8000 gives x2 = (0, 32767).
* A cycle without a valid sample (``in_valid`` low, or ``run`` cleared) gives x1 = x2 = 0 and p = 0 downstream.
  The predistorter's memory and the capture see these zeros.

For a sample presented at the ports in cycle n, branch generation uses the ``R0`` value of cycle n + 10, so a write to ``R0`` while samples flow also applies to the samples of the 10 cycles before it.

Compensated tables
~~~~~~~~~~~~~~~~~~

The processor may load any table, including one that follows the Chireix-compensated outphasing angle.
In this plan the in-phase part of each branch is fixed at s/2, so the outphasing angle theta between x1 and s satisfies tan(theta) = 2 g.
A table that sets g = tan(theta_c) / 2 for a compensated angle theta_c gives the compensated angle, but the branch envelope is then abs(s) / (2 cos theta_c), which equals r0 only where theta_c is the ideal angle.
The constant-envelope property therefore holds only for the ideal function.
Forming the branches as s (a +/- j g), with a second interpolated function a(p), would give both, at the price of a second table read every cycle and a correlation engine that rebuilds p through that mapping.
This is listed as open in the design review table, and its design for the next release is under "Compensated outphasing table (proposed change)".

Compensated outphasing table (proposed change)
----------------------------------------------

For the next release we form both branches from two interpolated functions of p, x1,2 = s (a +/- j g), so that a table can follow a Chireix-compensated angle and still hold the branch envelope at r0.
Release 1.0 keeps the separator above, and finding SR-1 stays open in it.
The change adds a second 64 x 28 table for a(p), two products and one pipeline stage in branch generation, and a power record beside the capture, and it takes the two squares out of the correlation engine.
Because it changes the separator, the capture and the correlation engine after RTL freeze, it is reviewed like the plan before its RTL is written.

Functions and tables
~~~~~~~~~~~~~~~~~~~~

The processor chooses the angle theta_c(p) between x1 and s, and loads

    a(p) = r0 cos(theta_c) / abs(s),   g(p) = r0 sin(theta_c) / abs(s),   so that p (a^2 + g^2) = r0^2.

The ideal law has a = 1/2 and the g(p) of the present table.
g is held as today in floating form, hg = g / 2^k, with segment 7 as the asymptote r0 / sqrt(m).
a stays bounded as long as cos(theta_c) falls in proportion to abs(s) near p = 0, as it does for the ideal law, so it is stored directly, without the factor 2^k.
The word holds a in [0, 2), which allows cos(theta_c) up to four times its ideal value.
Segment 7 of the in-phase table holds a fitted at k = 7 and serves every k >= 7, where abs(s) is below 1/64 and scales the in-phase error down accordingly.

Both tables take the same address ``{segment[2:0], entry[2:0]}`` and the same fraction f, and both are read in the same cycle.
The in-phase value is interpolated by a second ``outphase_interp``, ha = clamp(v + ((d * f) >>> 4), 0, 65535), exactly as hg is.

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
     - Bits [27:12]
     - Bits [11:0]
     - AXI window
   * - ``fakeram7_64x28`` (present)
     - quadrature table
     - value of hg, unsigned Q1.15
     - slope of hg, signed Q0.11
     - 0x0100 - 0x01FF
   * - ``fakeram7_64x28`` (new)
     - in-phase table
     - value of a, unsigned Q1.15
     - slope of a, signed Q0.11
     - 0x0200 - 0x02FF

The present macro keeps its contents and layout, so a release 1.0 table loads unchanged.
With 0x0400_0000 in every in-phase word (a = 1/2, slope 0) the branches equal those of release 1.0 to within one LSB.
Both tables follow the present access rules, including the table-free flag and SLVERR while the datapath runs.

We also tried to keep one macro by packing both functions into its 28 bits, 14 bits each as an unsigned Q0.n value and a slope.
The best split (9 value bits and 5 slope bits) leaves up to 1.37% of r0 at the branch for the example law below, against 0.5%, because the value LSB alone costs up to 0.28%.
Reading the one macro twice would need two reads per sample, so the second function gets its own macro.

Branch formation
~~~~~~~~~~~~~~~~

With ha and hg from the tables and k from the normalisation:

    u_i = s_i * ha,   u_q = s_q * ha                          (signed products, not shifted)
    w_i = (s_i * hg) << k,   w_q = (s_q * hg) << k            (the present products)
    x1_i = sat16((u_i - w_q + 2^14) >>> 15),   x1_q = sat16((u_q + w_i + 2^14) >>> 15)
    x2_i = sat16((u_i + w_q + 2^14) >>> 15),   x2_q = sat16((u_q - w_i + 2^14) >>> 15)

Each component is rounded once, from the exact sum of two products.
x2 is now the mirror image of x1 about s rather than s - x1, and x1 + x2 = 2 s a to within that rounding.
A valid sample with p = 0 still gives x1 = (0, r0) and x2 = (0, sat16(-r0)), and a cycle without a valid sample gives zeros.

Error budget for two functions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Errors da in a and dg in g move x1 by s (da + j dg).
The part along x1 changes the envelope and the part across it changes the angle:

    d abs(x1) = abs(s) (cos(theta_c) da + sin(theta_c) dg)
    r0 d theta = abs(s) (cos(theta_c) dg - sin(theta_c) da)

We call ea = abs(s) abs(da) and eg = abs(s) abs(dg) = sqrt(m) abs(dhg) the shares of the two functions at the branch.
Whatever the angle, both parts are at most sqrt(ea^2 + eg^2).
We give each function 0.35% of r0, which holds the branch to the present 0.5% (-46 dB) in envelope and to 0.29 degrees in angle.

For the ideal law the figures under "Error budget" apply to hg unchanged, and for another law they follow its curvature.
The in-phase function is smooth and bounded, and its error reaches the branch scaled by abs(s).
The asymptote in segment 7 now raises the envelope by about a^2 p / (2 r0^2), which is 0.016% at p = 2^-12 for the example law.
Value rounding, slope quantisation and the single rounding of each component add less than 0.01%.

The figures below come from ``python3 -m model.compensated``.
The script fits minimax lines for both tables and runs the bit-exact separator of this section over every fraction step of every entry (66,860 samples at r0 = 0x5A82).
Its example law is a test function, not a measured amplifier:

    cos(theta_c) = u (1 + b (1 - u)),   u = min(1, abs(s) / (2 r0)),   b = 0.641

This puts abs(s) = 0.5 at 60 degrees, where the ideal angle is 69.3 degrees, and a runs from 0.82 at p = 0 to 0.5 at abs(s) = 2 r0.

.. list-table::
   :header-rows: 1

   * - Tables
     - Envelope
     - Angle
     - ea
     - eg
     - Address 3 envelope
     - Address 3 angle
   * - present quadrature table, a = 1/2
     - 0.263%
     - 0.108 deg
     - 0
     - 0.263%
     - 0.532%
     - 4.51 deg
   * - example law
     - 0.275%
     - 0.140 deg
     - 0.242%
     - 0.292%
     - 0.515%
     - 1.43 deg

The first four columns are the worst over every address but address 3, and every percentage is of r0.
Address 3 holds the point where hg falls to zero with an infinite slope.
Its envelope stays within the 0.6% that the bench already allows there, but its angle can be off by degrees (the present line is fitted to the envelope and spends its error on the angle).
The bench therefore holds every address to 0.5% in envelope and 0.29 degrees in angle, and address 3 to 0.6% in envelope with no angle check.

At abs(s) = 0.5 with a 60 degree table, the case of SR-1, release 1.0 gives 0.707 r0.
The proposal gives x1 = (11583, 20006) and x2 = (11583, -20006), that is 0.998 r0 at 59.93 degrees.

Capture and correlation
~~~~~~~~~~~~~~~~~~~~~~~

With a != 1/2 the branches sum to 2 s a, so abs(x1 + x2)^2 = 4 a^2 p and the engine can no longer rebuild P16 from the capture.
In the worked case it would read 8,188 where the predistorter used p16 = 4,096.
Inverting 4 a^2 p would need a copy of the in-phase table in the engine, would not match the predistorter's p16 bit for bit, and has no single answer for a law in which a^2 p is not monotonic.
The capture therefore records the predistorter's own p16 next to each sample.

.. list-table::
   :header-rows: 1

   * - Record
     - Macros
     - Word n holds
     - AXI window
   * - capture (unchanged)
     - eight ``fakeram_256x64``
     - x1_i in [15:0], x1_q in [31:16], x2_i in [47:32], x2_q in [63:48] of sample n
     - 0x4000 - 0x7FFF
   * - power (new)
     - one ``fakeram_256x128``
     - p16 of samples 8n to 8n + 7, sample 8n + j in [16j + 15:16j]
     - 0x8000 - 0x8FFF, four AXI words each, least significant first

A captured sample grows from 64 to 80 bits, which is 32 Kbit more over 2,048 samples.
Recording s instead would take 96 bits a sample (64 Kbit more), and the engine would still need its squares.
p16 runs on through the datapath's delay line until it meets x1 and x2 at the separator output.
A gather register holds seven values and the eighth is written with them, so the power macro is written once in eight cycles.
A cycle without a valid sample records p16 = 0, as its branches are recorded as zeros.
The power window is read only and refuses reads with SLVERR while a capture or a correlation runs, as the capture window does.

The engine reads power word n / 8 together with capture word n and takes lane n mod 8, so

    P16(n) = p16 recorded with sample n

which equals the predistorter's p16 for every captured sample and any pair of tables.
The two 17 x 17 squares and the adds after them are removed.
P16 waits six stages to meet its sample where the squares used to deliver it, so the pass length and the ``corr_busy`` count in the interface specification stay as they are.
Shortening the engine by those six stages would save about 480 flops, but it would change that count.

The power macro (16.72 x 84.0 um, 1.0 mW) belongs between the separator and the engine, and the frozen floorplan has no free site of that size.
Our candidate is the north-west, mirrored with its pins east, 6.48 um east of the coefficient libraries, with the register bridge moved south of it and the AXI pins routed over it on M5 to M7.
A trial placement settles the position before the change's RTL freezes.

Latency
~~~~~~~

The in-phase products take s without the shift, and ha arrives with hg, so the new work is the combination of two products in each output.
Today's rounding stage reduces three rows (s/2 and one product in carry-save form) with one 3:2 level.
Each output now has five rows (two products in carry-save form and the rounding constant), which need three levels.
We budget one more stage for them, which gives 18 cycles against the limit of 20.
If a trial synthesis closes the combination and the rounding in one stage, the latency stays 17.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Release 1.0
     - Proposed
   * - Port register
     - ``sample_in``
     - 1
     - 1
   * - p = I^2 + Q^2
     - ``env_power``
     - 3
     - 3
   * - Count of leading zero pairs k, mantissa m
     - ``outphase_table``
     - 1
     - 1
   * - Table address, read of both 64 x 28 macros, output registers
     - ``outphase_table``
     - 2
     - 2
   * - Interpolation of hg and ha side by side
     - ``outphase_interp``
     - 2
     - 2
   * - Products in carry-save form (two today, four proposed)
     - ``branch_gen``
     - 1
     - 1
   * - Five rows of each output to two (new stage)
     - ``branch_gen``
     -
     - 1
   * - Rounding terms (carry out of the low 15 bits)
     - ``branch_gen``
     - 1
     - 1
   * - x1 and x2, add and saturate
     - ``branch_gen``
     - 1
     - 1
   * - Tap products
     - ``predistorter``
     - 2
     - 2
   * - Tap sum, round and saturate
     - ``predistorter``
     - 2
     - 2
   * - Output register
     - ``out_stage``
     - 1
     - 1
   * - Total
     -
     - 17
     - 18

The extra stage moves these timings, which the interface specification then states:

.. list-table::
   :header-rows: 1

   * - Item, for a sample presented at the ports in cycle n
     - Release 1.0
     - Proposed
   * - Branch outputs presented
     - n + 17
     - n + 18
   * - ``R0`` value used by branch generation
     - cycle n + 10
     - cycle n + 11
   * - Coefficient ready flag tested for a frame sample
     - cycle n + 9
     - cycle n + 10

The table-free flag still looks at the first six stages, and a table access is still answered two cycles after ``mem_req``.

Cost
~~~~

Nothing of this change has been synthesised.
The cell figures are estimates scaled from the synthesis record, in which the two product trees make up about 3,800 of the 5,320 cells of ``u_branch_gen``, ``u_outphase_interp`` has 643 cells and the ten ``corr_mult`` instances have 1,566 cells each on average.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Cells
     - Flops within them
   * - Two product trees for s ha
     - ``branch_gen``
     - +3,800
     - +136
   * - Combination stage (three 3:2 levels on four outputs), less the x2 saturation terms
     - ``branch_gen``
     - +1,000
     - +164
   * - Second interpolator
     - ``outphase_interp``
     - +640
     - +64
   * - Second table port (output register and read-back)
     - ``outphase_table``
     - +70
     - +28
   * - p16 one stage longer to the predistorters and on to the separator output
     - datapath
     - +100
     - +80
   * - Power record (gather register, write and read control, AXI word select)
     - capture unit
     - +300
     - +180
   * - Squares and power adds removed, lane select and six-stage P16 delay added
     - ``correlation``
     - -3,200
     - +0
   * - Total
     -
     - about +2,700
     - about +650

The datapath gains two real 16 x 16 multipliers and the engine loses two, so the count of multipliers is unchanged.
The block grows by about 3% over the 88,213 placed cells of release 1.0.

.. list-table::
   :header-rows: 1

   * - Macro added
     - Use
     - Size (um)
     - Area (um^2)
     - Power
   * - ``fakeram7_64x28``
     - in-phase table
     - 14.63 x 6.0
     - 88
     - 1.2 mW
   * - ``fakeram_256x128``
     - power record
     - 16.72 x 84.0
     - 1,404
     - 1.0 mW

The block then holds 22 macros with 33.4 mW of macro power.
At the first synthesis's 0.125 um^2 a cell, cells and macros add about 1,830 um^2, 4.5% of the frozen core, so the frozen outline would start at about 57.5% utilisation.
Held to 53%, the core grows to about 44,000 um^2, or 257 x 171 um at 3:2.

The model sketch's tests (``model/test_compensated.py``) hold the worked case, the budget per address on a sweep, the release 1.0 table with a = 1/2, the power record lanes and a basis built from the record.
When the change is built, this separator replaces the one in the bit-exact model, and the strict expected failure for a compensated angle becomes an ordinary test.

Predistorter
------------

Each branch b (1 or 2) has its own instance with TAPS taps:

    y_b(n) = sum over m = 0 .. TAPS-1 of x_b(n-m) * G_b,m(n)
    G_b,m(n) = sat16(c1_b,m + ((c3_b,m * p16(n-m)) >>> 14))     (real and imaginary parts separately)

G is Q2.14, so x * G is a complex 16 x 16 product in Q3.29, and the tap products are summed in 35 bits.
The output is y = sat16((sum + 2^13) >>> 14), back in Q1.15.
The real-by-complex product c3 * p16 needs only p, so it is formed while the separator works and costs no latency.
Registered copies of p16 are kept per branch and per tap, because p fans out to every tap multiplier in both branches.

Coefficient sets
~~~~~~~~~~~~~~~~

Each branch has active coefficient registers and a shadow set.
A set is 2 x TAPS words in the branch's 256 x 32 library: c1 for tap m at word 16 S + m and c3 for tap m at word 16 S + 8 + m, for set S = 0 to 15.
A load reads both branches' sets into their shadows in the background.
One ready flag is set when both shadows are complete and cleared when any load starts.
Both branches take their shadows on the first valid sample that carries ``in_frame`` while the flag is set, and that sample's output is the first that uses the new set, for every tap.
After reset both active sets are the identity (c1 for tap 0 is 1.0, all others 0).

Each library is read one word per cycle, c1 for taps 0 to TAPS - 1 and then c3, and an AXI access to a library delays its reads by one cycle.
Without such accesses the ready flag is set 2 TAPS + 3 cycles after the cycle in which ``coef_load`` is asserted.
For a frame sample presented at the ports in cycle n, the flag is tested in cycle n + 9, and the active registers change at the end of that cycle.
A load that starts in the cycle of a commit does not stop that commit, and its sets wait for a later frame.

Pipeline
--------

The latency from the cycle in which a sample is taken at the ports to the cycle in which its branch outputs are presented is 17 core cycles, in both modes and at both depths.
Both branches leave in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - Port register
     - ``sample_in``
     - 1
   * - p = I^2 + Q^2 (partial products of both squares to four carry-save rows, last compressor levels and low half of the add, high half)
     - ``env_power``
     - 3
   * - Count of leading zero pairs k, mantissa m
     - ``outphase_table``
     - 1
   * - Table address, 64 x 28 read, output register
     - ``outphase_table``
     - 2
   * - Interpolation h = v + d f (carry-save rows, then the add and clamp)
     - ``outphase_interp``
     - 2
   * - Branch generation (s shifted by k while h is formed, (s << k) h in carry-save form, rounding terms, x1 and x2)
     - ``branch_gen``
     - 3
   * - Tap products x_b(n-m) * G_b,m(n) (x waits while G is saturated, then four carry-save rows per tap)
     - ``predistorter``
     - 2
   * - Tap sum to carry-save form, then round and saturate
     - ``predistorter``
     - 2
   * - Output register
     - ``out_stage``
     - 1
   * - Total
     -
     - 17

``in_valid`` and ``in_frame`` travel with their sample and leave as ``out_valid`` and ``out_frame``.
While ``out_valid`` is low the branch outputs are zero.

The table-free flag (``STATUS[23]``) is a register.
It is set in a cycle when, in the cycle before, ``run`` was low and none of the first six stages (port register to table read) held a valid sample.
A table or library access is answered with ``mem_done`` exactly two cycles after ``mem_req``, and a refused table access is answered in the same way with ``mem_error``.

Capture, feedback and correlation
---------------------------------

Capture
~~~~~~~

A capture records 2,048 consecutive cycles of the separator's outputs, one 64-bit word per cycle (x1_i in [15:0], x1_q in [31:16], x2_i in [47:32], x2_q in [63:48]).
Word n goes to capture macro n / 256 at address n mod 256.
It starts with the separator output of the first valid sample that carries ``in_frame`` after the feedback macros have been handed to the feedback side, so word 0 is that frame's first sample.
Cycles without a valid sample are recorded as zeros and set the sticky ``CAP_GAP`` status bit.
The capture bus is registered once near the macro rows and then fans out to the eight macros.

Feedback
~~~~~~~~

The feedback record starts D core cycles after capture word 0, where D is the ``FB_DELAY`` register (the coarse loop delay in samples).
The core side then toggles a start flag that crosses into ``fb_clk`` through a two-stage synchroniser, and the feedback side writes one 64-bit word per ``fb_clk`` cycle from the next edge on (``fb_i0`` in [15:0], ``fb_q0`` in [31:16], ``fb_i1`` in [47:32], ``fb_q1`` in [63:48]), 1,024 words in all.
The flag toggles on ``core_clk`` edge n + 13 + D, where n is the cycle in which the sample of capture word 0 is presented at the ports.
If the first ``fb_clk`` edge after the toggle is edge k, word 0 is the port sample taken on edge k + 2.
Word w goes to feedback macro w / 128 at address w mod 128 and holds feedback samples 2w and 2w + 1.
The write address advances on every ``fb_clk`` cycle once the record has started, whatever ``fb_valid`` does, so a gap cannot shift later samples.
A cycle with ``fb_valid`` low sets the sticky ``FB_GAP`` bit, and its word is written as zero.

The eight feedback macros share one glitch-free clock switch, with ``fbmem_wclk`` taken from ``fb_clk`` and ``fbmem_rclk`` from ``core_clk``.
The capture control owns the select.
It hands the macros to the feedback side before a capture and back to the core side when both records are complete.
The select, and the address, data and enable multiplexers, change only while both sides are idle, and each side confirms through a synchronised handshake in its own domain.
Each leg is a clock gate whose enable passes a two-stage synchroniser in the leg's own clock.
The core side sees the read leg's enable directly and the write leg's enable through a second synchroniser into ``core_clk``, and it changes the select only after both are seen low.
A low enable does not show that its gate's output is low, because the gate passes the clock pulse of the edge at which the enable falls.
The core side therefore closes the force gate described below at every hand-back, and it hands the macros to the feedback side only once the ``fb_clk`` activity toggle has been seen twice with the write leg's enable low, which shows that ``fb_clk`` has run on and closed that gate.
In test mode the read leg's gate is opened by ``test_mode`` and the write leg's enable is forced low ahead of its gate, so the macros see ``scan_clk`` through one leg only.

Three events end a feedback record early.
In each case the capture is aborted, the error bit is set, the macros return to the core side through the normal handover, and ``CAP_DONE`` is set.

* ``fb_rst_n`` asserted while the feedback side owns the macros sets ``FB_RESET``.
  The core side sees the reset through its own synchroniser, so it does not wait for a record that the reset has cleared.
  A capture started while ``fb_rst_n`` is low ends the same way, with ``FB_RESET`` and ``CAP_DONE``.
* ``fb_clk`` stopped while the feedback side owns the macros sets ``FB_TIMEOUT``.
  An activity monitor (a toggle flop on ``fb_clk``, synchronised into the core, with a timeout of 256 core cycles) detects it, and the feedback leg of the macro clock switch is forced off by a gate after its clock gate, which is safe because that clock is not toggling.
  The toggle flop has no reset, so a long ``fb_rst_n`` with ``fb_clk`` running is never taken for a stopped clock.
  The monitor runs from the capture start until the macros are back on the core side, so a clock that stops during either handover is caught as well.
  The force gate is also closed at every normal hand-back, so an ``fb_clk`` that stops high on the last pulse of the write leg cannot hold the macro clock high, and it is released only at the next capture start, once the write leg is seen closed.
* A second capture cannot start while one is running (its start gets SLVERR).

``FB_RESET`` and ``FB_TIMEOUT`` are each set at most once per capture.
A capture started while ``fb_clk`` is already stopped ends at the timeout with ``FB_TIMEOUT`` and ``CAP_DONE``.
It hands the macros over only when the write leg was seen closed before the clock stopped and no core reset has come since, and then gets them back at the timeout.
``fb_rst_n`` with ``fb_clk`` stopped sets ``FB_RESET`` at once, and the macros come back only at the timeout, which also sets ``FB_TIMEOUT``, so both bits are set in that capture.
Feedback words written before ``fb_clk`` stopped read back correctly while it is still stopped.
A feedback reset that arrives after both records are complete, while the macros are being returned, sets nothing.
A core reset during a capture returns the macros through the same handover and sets no status bit, even where the handover then waits for the ``fb_clk`` timeout.
With ``fb_clk`` running, the handover back takes at most two ``fb_clk`` cycles and six ``core_clk`` cycles after the synchronised reset (10.2 ns in mode B), so it completes within the minimum ``rst_n`` length.
With ``fb_clk`` stopped it waits for the monitor's timeout, which counts only outside reset, so ``cap_busy`` stays high for about 260 core cycles after the reset ends.
In a four-state simulation the toggle flop stays unknown until the testbench deposits a value, and the monitor counts an unknown toggle as activity, so a stopped-clock test must deposit one first.

Correlation
~~~~~~~~~~~

The correlation engine reads the capture and the feedback records and accumulates the normal equations of the coupled two-branch basis.
It uses K = 4 TAPS basis terms, indexed i = (2 (b - 1) + o) TAPS + m for branch b in {1, 2}, order o in {0 for order 1, 1 for order 3} and tap m:

    phi_b,1,m(n) = x_b(n-m)
    phi_b,3,m(n) = sat16((x_b(n-m) * P16(n-m)) >>> 15)     (each component)
    P16(n) = min(((x1_i + x2_i)^2 + (x1_q + x2_q)^2) >> 16, 65535)

Because x1 + x2 = s, P16 equals the predistorter's p16 for every captured sample.
Pass number pi computes one result, first the upper triangle of the Gram matrix and then the cross-correlation with the feedback:

    R_i,j = sum over n of conj(phi_i(n)) phi_j(n),  for i = 0 .. K-1 and j = i .. K-1, in that order
    r_i  = sum over n of conj(phi_i(n)) f(n + d),   for i = 0 .. K-1

where f(k) is feedback sample k and d is the residual delay from the ``CORR_D`` register, a signed value.
The sum runs over n from n0 = max(TAPS - 1, -d) to N - 1, with N from ``CORR_N``.
A start is refused, with ``CORR_ERR`` set and no result written, when N < TAPS, N > 2048, n0 > N - 1 or N - 1 + d > 2047, so the engine never reads outside either record.
Each product is a complex 16 x 16 product, and the real and imaginary sums are kept in 48-bit accumulators.
Result pi is written to the results macro at address pi, real part sign-extended in [63:0] and imaginary part in [127:64].
At TAPS = 2 there are 36 + 8 = 44 passes of up to 2,048 cycles, about 91,000 cycles in all.
Each pass streams N - n0 + TAPS - 1 capture words (the first TAPS - 1 only fill the tap delay line) and then spends 23 cycles on setup, pipeline drain and the result write.
``corr_busy`` is high for two cycles of start checks and then for every pass, 2 + 44 (N - n0 + 24) cycles in all at TAPS = 2.
That is 91,126 cycles for N = 2,048 with d = 0, and 1,718 cycles for N = 16.
The ``CORR_DONE`` event comes in the first cycle with ``corr_busy`` low, and a refused start keeps ``corr_busy`` high for two cycles.
``CORR_CTRL[15:8]`` is cleared by an accepted start and holds the last pass (43 at TAPS = 2) after it ends.

Floorplan
---------

The block is flat, and its outline is sized from the expected cell area and the macros at 53% utilisation (cells and macros over the core).
The outline is frozen at RTL freeze, after the first synthesis has confirmed the cell count and TAPS.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um^2)
   * - Standard cells, about 0.18 um^2 each
     - 50,000
     -
     - 9,000
   * - ``fakeram_256x64`` (capture)
     - 8
     - 16.72 x 42.0
     - 5,618
   * - ``fakeram7_128x64`` (feedback)
     - 8
     - 16.72 x 21.6
     - 2,889
   * - ``fakeram_256x128`` (results)
     - 1
     - 16.72 x 84.0
     - 1,404
   * - ``fakeram7_256x32`` (coefficient libraries)
     - 2
     - 8.36 x 42.0
     - 702
   * - ``fakeram7_64x28`` (outphasing table)
     - 1
     - 14.63 x 6.0
     - 88
   * - Total
     -
     -
     - 19,702

At 53% the core needs 37,170 um^2, which at 3:2 with the long side east-west is 236 x 157 um.
We round to whole sites and rows and take a core of 235.008 x 157.41 um (4,352 sites of 0.054 um by 583 rows of 0.27 um), which gives 53.3%.
The core is placed 2.16 um inside the die on every side, so the die is 239.328 x 161.73 um.
Outside the macros the cells fill about 34% of the free core area, which leaves room for the clock trunk, hold buffers and the bus registers in the macro channels.

Depth and measured size
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (Yosys with Booth multipliers, LVT cells at SS) gave 78,136 cells and 9,792 um^2 of cells at TAPS = 2, and 97,867 cells at TAPS = 3.
The predistorters hold half of it, because each 16 x 16 product maps to about 1,600 cells rather than the 900 assumed above, while the cell area is close to the estimate.
We keep TAPS = 2, which comes nearest the planned 50,000 cells, and record that the block is 56% over that count with no function padded or cut.
The stage timing work that followed (carry-save multiplier rows and a third correlation multiplier stage) brought the placed block to 88,213 cells.
The flow sizes the outline from the measured cell area at 53%, which gives a core of 246.7 x 164.4 um.
The per-unit counts are kept with the run records.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``657a022`` with TAPS = 2, and the outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um^2)
   * - Core
     - 246.672
     - 164.430
     - 40,560
   * - Die
     - 250.992
     - 168.750
     - 42,355

The core comes from the first synthesis at 53% starting utilisation and 3:2, and the die adds a 2.16 um margin on every side.
The sign-off configuration holds the four sizes as goals.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit.

Regions
~~~~~~~

Coordinates are in um from the lower-left corner of the core, with x to the east.
The data flow runs west to east through the centre band, with the memories along the north and south edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North-east, x 69.6 to 246.7, y 122.3 to 164.4
     - eight capture macros in one row of four facing pairs, the capture bus registers and the capture read multiplexer in the four channels
   * - North-west end, x 0 to 35.1, y 73.4 to 157.4
     - results macro and the two coefficient libraries, unturned, pins facing east
   * - North-west, east of the macro column
     - register bridge and AXI register slices next to the north pins, correlation engine, ``aclk`` tree
   * - West centre
     - input registers, envelope power, outphasing table, interpolation and branch generation
   * - Centre band
     - branch 1 predistorter above branch 2 predistorter, each flowing west to east
   * - East
     - output registers next to the east pins
   * - South, y 0 to 21.6
     - eight feedback macros in two groups of four at the corners, feedback front end between the groups
   * - Core centre, about (117.5, 78.7)
     - core clock switch and ``aclk`` divider

Macro placement
~~~~~~~~~~~~~~~

Every macro has its signal pins on M4 along its west face in R0, and MY puts them on the east face.
It blocks M1 to M4 only, so M5 to M7 route over it.
No macro is turned, because the router finds no access point for the corner pin (``rd_out[0]``) of a turned kit macro.
The pins are 24 nm squares whose centres lie on the M4 track pitch (0.048 um) from the macro's origin, so every macro's y is a multiple of that pitch.
With origins on the 0.27 um row grid instead, the pins of the north macros stood up to 42 nm off their tracks, and the detailed router found no path into those of the mirrored ones.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Pins face
     - Lower-left corners (x, y) on the measured core
   * - Capture 0, 2, 4, 6
     - MY
     - east
     - x = 69.552 + 44.28 i, y = 122.31
   * - Capture 1, 3, 5, 7
     - R0
     - west
     - x = 97.092 + 44.28 i, y = 122.31
   * - Results
     - MY
     - east
     - flush with the north-west corner
   * - Coefficient library 1 and 2
     - MY
     - east
     - a column 6.48 um east of the results macro, flush with the north edge, 0.144 um apart
   * - Outphasing table
     - MY
     - east
     - flush with the west edge below the results macro
   * - Feedback 0, 2, 4, 6
     - MY
     - east
     - flush with the south edge at x = 0, 39.96, 166.752 and 206.712
   * - Feedback 1, 3, 5, 7
     - R0
     - west
     - flush with the south edge, 23.24 um east of their partners

The floorplan script places every macro relative to the core edges, and the floorplan check holds the placed design to this table.
The following points set these positions:

* Eight capture macros in one row need 8 x 16.72 = 133.8 um, and with four 10.8 um channels they take 177.1 x 42 um in the north-east.
  Each channel holds the bus registers of its two macros and their part of the read multiplexer, so only 64 read bits leave the row toward the correlation engine and the bridge.
  The pairs stand back to back, because the back faces have no pins.
* The coefficient libraries stand 6.48 um east of the results macro, so the channel between them carries the results macro's 267 signal pins out at its south end and over the libraries on M6.
* The two libraries stand three M4 tracks (0.144 um) apart.
  Abutted, they put the upper library's lowest read-data pin against the lower library's obstruction, and the router left an M4 spacing marker on its wire there.
  The gap is less than a row high, so no cell can stand in it.
* The outphasing table is flush with the west edge just above the input pins, and its pins face the interpolation.
* The feedback macros stand in two groups of two facing pairs, 79.9 um each, flush with the south edge at the two corners.
  The ``fb_*`` pins and the feedback front end sit in the 86.8 um gap between the groups, so the write bus reaches both groups from the middle.
* Feedback read data travels about 150 um from the row to the correlation engine, so it must be registered near the macros before it leaves.
* Macros have a 1 um halo without rows.
  Soft blockages keep logic off 2.16 um strips in front of the capture pins and out of the channel between the results macro and the libraries.
  The feedback channels (6.48 um) are kept free of cells, and their pins route out to the north.

Pins
~~~~

Pins on the north and south edges are on M5 and pins on the east and west edges on M4, each centred on a routing track.
The floorplan script spreads the 142 north pins other than ``dclk_a`` and ``dclk_b`` evenly over one row, from 1 um east of the coefficient libraries to 1 um short of the first capture macro, in the order of the table.
Positions are in die coordinates (the core starts 2.16 um in), from the pin list that ``make handoff`` writes from the routed layout of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins, in order
     - Count
     - Position (um)
   * - North
     - ``s_axi_*``, ``irq``, ``aclk_out``
     - 122
     - x 34.7 to 65.6, above the register bridge
   * - North
     - ``rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``
     - 4
     - x 65.9 to 66.6
   * - North
     - ``scan_in[k]`` and ``scan_out[k]`` side by side, k = 0 to 7
     - 16
     - x 66.9 to 70.7
   * - North
     - ``dclk_a``, ``dclk_b``
     - 2
     - x 125.0 and 126.0, above the capture macros
   * - West
     - ``in_valid``, ``in_frame``, ``in_i``, ``in_q``, north to south
     - 34
     - y 35.1 to 63.6, below the outphasing table
   * - East
     - ``out_valid``, ``out_frame``, ``out1_i``, ``out1_q``, north to south
     - 34
     - y 73.6 to 109.3, beside branch 1
   * - East
     - ``out2_i``, ``out2_q``, north to south
     - 32
     - y 39.1 to 72.5, beside branch 2
   * - South
     - ``fb_i0``, ``fb_q0``, ``fb_valid``, ``fb_clk``, ``fb_rst_n``, ``fb_i1``, ``fb_q1``, west to east
     - 67
     - x 100.1 to 150.8, ``fb_clk`` at 125.5, centred in the gap between the feedback groups

The ``dclk`` pins stand at the middle of the north edge, nearest the core clock switch.
They are the only pins above a macro, because the port buffers of other inputs could not be legalised there.
Their pin buffers cannot stand on the macro either, so each is moved to the nearest edge of the macro below it (see "Trees as built").

Power grid
~~~~~~~~~~

The SRAMs draw about 80% of the block's power through their M4 bars, so the straps from M5 up are sized for the macros and not for the cells alone.
The grid uses these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD and VSS pair every (um)
     - Spacing in the pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - follow-pin rails on every row
     -
   * - M5
     - vertical
     - 0.216
     - 2.7
     - 0.072
   * - M6
     - horizontal
     - 0.544
     - 5.4
     - 0.096
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 0.224
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - 1.0
   * - M9
     - vertical
     - 2.0
     - 10.8
     - 1.0

The M8 and M9 straps are the block's supply pins.
The M9 straps run the full core height, VSS centred 4.0 um and VDD 7.0 um from the core's west edge and then every 10.8 um, 23 of each net.
Every macro joins the grid from M5 onto its horizontal M4 bars.
The V6 and V8 arrays take a wider cut pitch than the default (0.078 and 0.114 um), because default V6 arrays break the deck's cut spacing and default V8 arrays the GDS wire check.

On the floorplan database the supply takes at most 22.7% of the M5 track length, 26.4% of M6, 28.8% of M7, 48.7% of M8 and 45.5% of M9 (``runs/power_grid.rst``).
These are upper bounds, since a track counts as taken wherever a supply shape or its spacing covers it.
With about 20% of M2 to M7 used by signals, each of those layers keeps more than half of its tracks, and M8 and M9 carry no signals.

Static IR drop must stay within 3% per rail.
The ir check takes it in percent of 0.70 V, with the mode A workload's power at TT and ideal supplies at the feed points.
The stated macro powers are 2.0 mW per 256x64, 1.5 mW per 128x64, 1.2 mW for the 64x28, 1.0 mW for the 256x128 and 0.5 mW per 256x32, 31.2 mW in all, and the cell power comes from the activity of the ``workload_a`` run.
The sign-off run's power check gives 126.4 mW, of which 99.6 mW are in the macros (stated powers and Liberty).

The chip grid is expected to cross the block with east-west straps, a VDD and a VSS strap every 43.2 um (VDD at core y = 10.8 + 43.2 k, VSS at 32.4 + 43.2 k), each landing on every M9 strap of its own net that it crosses.
The analysis therefore feeds each net at those crossings, 4 x 23 = 92 per net, which ``signoff/power_sources.py`` writes into the sign-off configuration.

The earlier grid (M5 0.12 um and M6 0.288 um on 5.4 um, M7 0.544 um on 10.8 um, M8 and M9 1.6 um on 21.6 um) gave 5.85% on VDD and 7.54% on VSS in the sign-off run.
Reading the check's segment currents against the sheet and cut resistances put the drop of the worst paths in the straps (``runs/power_grid.rst``, in mV):

.. list-table::
   :header-rows: 1

   * - Worst path
     - Rails and M2 to M5 stacks
     - M4 bars and V4
     - M5 to M7
     - M8 and M9
     - Total
   * - VDD, feedback macro 0, earlier grid
     - none
     - 2.1
     - 18.7
     - 21.9
     - 42.9
   * - VSS, feedback macro 1, earlier grid
     - none
     - 2.0
     - 20.0
     - 31.1
     - 53.1
   * - VDD, outphasing table, present grid
     - none
     - 5.6
     - 1.4
     - 4.1
     - 11.1
   * - VSS, feedback macro 1, present grid
     - none
     - 3.4
     - 5.4
     - 2.2
     - 11.2

The rails and via stacks took well under 1 mV anywhere, so the cells' own supply was never the limit.
The eight feedback macros draw 39 mW in a band 22 um high along the south edge, and the nearest VSS chip strap runs at core y = 32.4 um, so their VSS current travels 20 to 30 um north on M5, M7 and M9.
We therefore widened the straps from M5 up or set them closer, which brings the vertical sheet resistance of each net from 2.8 to 1.1 ohm per square.
M6 and M7 are already at the widest entry of the kit's width table, so M7 gets the denser pitch, and M8 stops at its 2.0 um maximum width.

The grid trial (the sign-off run's routed layout with the present grid inserted) gives 1.58% (11.0 mV) on VDD at the outphasing table and 1.64% (11.5 mV) on VSS at feedback macro 1, at the same 126.4 mW.
On VDD the largest share is now in the M4 bars of the small outphasing table macro.
No layout has yet been routed around the present grid, so its own ir check has not run.

Clocking
--------

Clocks
~~~~~~

Every register is clocked on the rising edge of one of these clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode A
     - Mode B
     - Drives
   * - ``dclk_a``
     - north pin
     - 1,228.8 MHz
     - 1,228.8 MHz
     - switch leg A and its enable synchroniser
   * - ``dclk_b``
     - north pin
     - 983.04 MHz
     - 983.04 MHz
     - switch leg B and its enable synchroniser
   * - ``core_clk``
     - core clock switch output
     - 1,228.8 MHz
     - 983.04 MHz
     - datapath, capture, correlation, loader, register bank, table, libraries, results and capture macros
   * - ``aclk``
     - divider bypass multiplexer output
     - 614.4 MHz
     - 491.52 MHz
     - AXI register slices and the bridge's ``aclk`` side
   * - ``aclk_out``
     - north pin, from an ``aclk`` leaf
     - 614.4 MHz
     - 491.52 MHz
     - the register master
   * - ``fb_clk``
     - south pin, through its test multiplexer
     - 614.4 MHz
     - 491.52 MHz
     - feedback front end, write leg of the feedback macro switch
   * - ``fbmem_rclk``, ``fbmem_wclk``
     - feedback macro switch output
     - core or ``fb_clk``
     - core or ``fb_clk``
     - the eight feedback macros
   * - ``scan_clk``
     - north pin
     - 100 MHz in test mode
     -
     - every register in test mode

The core clock switch has three legs (``dclk_a``, ``dclk_b``, ``scan_clk``).
Each ``dclk`` leg has a clock gate whose enable passes through a two-stage synchroniser in the leg's own clock, and the two ``dclk`` legs are interlocked so that a leg opens only after the other leg's enable is seen off.
The three gated clocks are combined by one stage with matched rise and fall.
The scan leg is outside the interlock, and its gate enable is ``test_mode`` itself.
The switch and the divider are placed at the core centre, and the divider's register is clocked from the switch output before the first trunk buffer.

``aclk`` is defined at the output of the divider's bypass multiplexer, which gives ``core_clk`` in test mode.
The ``aclk`` tree reaches the register bridge in the north-west, and ``aclk_out`` is driven by a leaf of that tree beside the north pins, so that the forwarded clock and the AXI port registers see the same insertion.
The divider register belongs to the ``aclk`` source path and is left out of the ``core_clk`` skew.

``fb_clk`` enters at the south edge and passes a test multiplexer at the pin, which gives ``scan_clk`` in test mode.
The feedback macro switch has a ``fb_clk`` leg and a ``core_clk`` leg, each with its own gate and synchroniser.
Its gates, force gate and combining OR stand at the core centre beside the core switch, and their clock pins join the switch and feedback multiplexer outputs after the trees are built, so each leg starts on the first tree level.
Each feedback macro then has its own SLVT buffer beside its clock pin.

Insertion budget
~~~~~~~~~~~~~~~~

Insertion is measured at SS in both functional modes, from the clock pin to every register clock pin and SRAM clock pin.
The caps are 350 ps for ``core_clk`` (from the ``dclk`` pins through the switch), 420 ps for ``aclk`` and 350 ps for ``fb_clk``, and skew must stay within 80 ps in each domain.
A tree of this size on ASAP7 takes 260 ps with SLVT buffers and 300 ps with LVT, and clock gates add 30 to 50 ps.
With the switch ahead of it, a stock tree cannot meet the 350 ps cap, so the trunk is designed:

* The switch and the trunk buffers are SLVT, and the trunk is routed on M5 to M7 with wide rules.
* The trunk buffers are placed by the script at fixed points along an east-west spine through the centre band, with taps north to the macro rows and south to the feedback row.
* Clock gates that drive a whole unit, and the feedback macro switch, sit at trunk taps close to the root, so each replaces a buffer stage instead of adding one.

.. list-table::
   :header-rows: 1

   * - Path
     - Pin to root
     - Root stage
     - Trunk
     - Taps and leaves
     - Total
     - Cap
     - Margin
   * - ``dclk`` to core registers and SRAMs
     - 30
     - 75 (switch)
     - 90
     - 130
     - 325
     - 350
     - 25
   * - ``dclk`` to feedback macros (read)
     - 30
     - 75 (switch)
     - 60
     - 75 (macro switch) + 90
     - 330
     - 350
     - 20
   * - ``dclk`` to ``aclk`` registers
     - 30
     - 75 (switch)
     - 15 to the divider
     - 70 (divider and bypass) + 210
     - 400
     - 420
     - 20
   * - ``fb_clk`` to feedback registers
     - 15
     - 25 (test multiplexer)
     -
     - 150
     - 190
     - 350
     - 160
   * - ``fb_clk`` to feedback macros (write)
     - 15
     - 25 (test multiplexer)
     - 40 to the macro switch
     - 75 (macro switch) + 90
     - 245
     - 350
     - 105

All figures are in ps and are budgets, not measurements.
The trial tree on the first placement replaces them before the outline freezes, and the insertion and skew report then checks every routed run.
Because the latest ``core_clk`` sink is budgeted at 330 ps, every other ``core_clk`` sink must arrive after 250 ps to hold the 80 ps skew.

Note these consequences of the budget:

* A clock gate at a trunk tap sees its clock about 150 ps before the leaf registers do, so its enable loses that time from the cycle.
  Each such enable must come straight from a register placed next to the gate.
* The ``aclk`` registers are clocked up to 75 ps later than the ``core_clk`` registers.
  Paths from ``core_clk`` into ``aclk`` therefore need that much data delay for hold, and the hold repair is expected at the bridge's core-side inputs.
* The AXI inputs are timed against ``aclk_out`` with a 0 ps minimum input delay, so the leaf that drives ``aclk_out`` must stay in the same tree level as the port registers.

Trees as built
~~~~~~~~~~~~~~

The ``core_clk`` tree is built by the flow's own script rather than the stock builder, and differs from the spine above in shape but not in intent:

* A SLVT ``BUFx24`` stands beside each clock pin (``dclk_a``, ``dclk_b``, ``fb_clk``, ``scan_clk``) and drives the run to the core centre.
  The switch output is reached at 117 ps.
* Below the switch, the sinks are halved at their weighted median along the longer side of their bounding box, eight times over, and buffers stand at the group centres at depths 0, 2, 5 and 8.
  This gives a ``BUFx24`` root beside the switch, 4 and 32 ``BUFx24`` and 256 ``BUFx16f`` leaves of about 30 flops each, so four buffer levels lie below the switch.
  An SRAM clock pin counts as 30 flops.
* The divider register and the feedback macro switch's read gate hang on the switch output, and the write gate on the feedback multiplexer output, as in the budget.
* The feedback macro clock runs from the macro switch to a trunk buffer between the two south groups, a ``BUFx24`` at the centre of each group and a ``BUFx12f`` beside each macro.
* The stock builder builds ``aclk``, the ``fb_clk`` register tree, ``scan_clk`` and the switch legs, and the ``aclk`` and ``fb_clk`` roots get their own buffers after it has run.
* The stock builder left the feedback macro switch's write-leg synchroniser at the far end of a long ``fb_clk`` leaf, and in the sign-off run its clock pins saw up to 80.1 ps of slew at TT against 60 ps.
  A ``BUFx6f`` beside its two flops now drives them from that leaf.

On the placement of ``924da5d`` with placement parasitics (``make cts``, ``mode_a``), before the write-leg buffer, ``core_clk`` arrived at 277 to 321 ps, ``aclk`` at 349 to 352 ps and ``fb_clk`` at 239 to 285 ps, so every cap and skew limit was met.
On the routed layout of the sign-off run (``make clock-report`` with its SS parasitics, ``mode_a``), ``core_clk`` arrives at 266.7 to 305.2 ps, ``aclk`` at 329.7 to 333.4 ps and ``fb_clk`` at 224.3 to 263.0 ps.
No routed figure exists yet with the write-leg buffer in place.

Switching pulses
~~~~~~~~~~~~~~~~

The interface requires that no ``core_clk`` pulse is shorter than the phase of ``dclk_a``, written as 407 ps.
Half the ``dclk_a`` period is 406.9 ps, and any rise and fall mismatch of the combining stage makes the steady mode A pulses shorter than that, so we define the measurement as follows:

* The simulated ``dclk_a`` has 407 ps high and low phases (814.0 ps, within 1% of the period), and ``dclk_b`` has equal phases at its own period.
* Pulses are measured at the output of the switch's combining stage, at 1 ps resolution.
* Each run switches A to B and B to A under traffic, and repeats this at 16 phase offsets of ``dclk_b`` spread over one ``dclk_a`` period.
* In the zero-delay netlist run, every high and low pulse from the release of ``rst_n`` on must be at least 407 ps.
  From a random power-up state both legs can wake open, and pulses down to 152 ps were seen while ``rst_n`` was still asserted; the run prints them but does not fail on them, because the switch is settled by reset.
* In the SDF runs at SS, TT and FF, every high pulse during a switch must be at least the shorter of the steady high pulses of the two selected clocks, measured at the same point in the same run, and likewise for low pulses.
  The cells' minimum pulse width checks in the SDF must report no violation.
* A pulse belongs to a switch from the ``CLOCK`` write to the 64th rise of the new clock, and every other pulse after the release of ``rst_n`` is a steady pulse of the selected clock.
  Steady pulses of one clock and level must agree within 1 ps.
* From the 64th ``core_clk`` cycle of the new clock on, every output must equal the model's output for the samples that the block actually took.
  The SDF runs cover the switch and its register sources only, so this rule is checked in the zero-delay run.
  The pipeline and tap memory refill in 17 + TAPS - 1 cycles, so the bound leaves room for the handover.

Scan and test
-------------

Scan is mux-D with the kit's SDFH cells.
The scan registers are swapped in and stitched by the project's own database script after placement, into eight chains by location.
No register has an asynchronous reset, so every register can be a scan register, the reset and switch synchronisers included.
The macros are not on chains and are not tested by scan.

Chains
~~~~~~

The core is cut into eight vertical strips holding equal numbers of registers, numbered from west to east.
Chain k runs south through the west half of strip k and back north through its east half, so it starts and ends at the north edge.
``scan_in[k]`` and ``scan_out[k]`` stand beside each other at the east end of the north pin row, in chain order, rather than above strip k.
A synchroniser's two stages count as one unit when the strips are cut, so chain lengths differ by at most two registers.
The rules for stitching are:

* No chain ends on the first stage of a synchroniser.
  The first stage is stitched straight to its own second stage, so its output drives only that register's D and SI pins and keeps its resolution time.
* Where a chain passes from one clock tree to another (``core_clk``, ``aclk``, ``fb_clk`` and the switch synchronisers), a lock-up latch is inserted, because the trees are up to 75 ps apart in shift.
  The latch (``DLLx1``) takes the launching register's clock and is open while that clock is low, so the data moves on half a shift cycle after the launching edge.
* The walk takes no account of macros, so a link between registers on either side of a macro is routed around it or over it on M5 and above.

Shift runs at 100 MHz on ``scan_clk``, with the scan ports timed at 0 to 20% of its period.
Every register, the switch synchronisers included, takes ``scan_clk`` in test mode, the ``dclk`` leg synchronisers through a test multiplexer on their clocks.

Scan enable and test mode nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan register and ``test_mode`` every clock gate and test multiplexer, and the functional constraints hold both at 0 by case analysis.
The placement stage buffers the ports, but that step skips inputs held by case analysis, and the electrical repair leaves a net held constant alone.
The stage therefore puts a ``BUFx4f`` by each of the two pins and releases the case analysis while the electrical repair builds their trees, then holds both ports at 0 again for the timing repair.
The sign-off run's layout predates this step, and there ``scan_en`` drove its 7,943 scan enables from the pin, with 10.7 pF on the chip's driver at FF and shift setup missing by 110.9 ns.
The ECO setup stage builds the same trees for a port that is still driven from its pin.

Clock gates
~~~~~~~~~~~

Every clock gate has ``test_mode`` on its test enable (SE), so gated registers shift.
The exceptions are the gates of the core clock switch and of the feedback macro switch, whose SE is tied low.
ICGx1 passes the clock when ENA or SE is high, so ``test_mode`` on SE would open every leg at once, and the core clock would carry ``dclk_a``, ``dclk_b`` and ``scan_clk`` together.

In the core clock switch, ``test_mode`` forces the ``dclk`` leg enables off ahead of their gates, and the scan leg gate is enabled by ``test_mode`` directly.
No register holds the scan leg enable, because one that woke at 1 would keep both ``dclk`` legs closed after power-up, and a 0 shifted into it would stop the clock in mid-shift.
In the feedback macro switch, both legs carry ``scan_clk`` in test mode, and the core side owns the macros after reset, so only the ``core_clk`` leg is open.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be asserted, and ``scan_clk`` held low, while ``test_mode`` changes.
``scan_clk`` must stay low for 10 ns after the change, so that the closing ``dclk`` leg has finished its last pulse.
``dclk_a`` and ``dclk_b`` must be running or held low in test mode, because a gate whose clock stops high keeps its enable latched and holds the combined clock high.

Timing across levels
~~~~~~~~~~~~~~~~~~~~

The design is flat, so there is no flat-timing script across levels.
Shift timing is signed off in the ``shift`` mode with ``scan_clk`` as the only clock.

Flow and timing closure
-----------------------

Synthesis
~~~~~~~~~

Yosys maps the logic and the flops to LVT cells at SS, and SLVT is offered to the repair steps only.
Register arrays are mapped to flops word by word before the generic synthesis, which would otherwise share and widen them.
Every flop is kept through the generic synthesis, and the later passes leave flops without an initial value unmerged, so registers with equal next states (``s_axi_awready`` and ``s_axi_arready``) stay apart.
Each RTL register therefore keeps flops of its own name, which the sign-off rtl check needs because it pairs registers by name.

Repair by stage
~~~~~~~~~~~~~~~

Every repair session loads one corner.
With SS and FF loaded together, the generated clocks take the slow corner's latency at the fast corner, and a repair then chases hold misses that no single-corner analysis shows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Corner
     - Repair
   * - Placement
     - ``mode_a``
     - SS
     - electrical, with the ``scan_en`` and ``test_mode`` trees, then setup
   * - Clock tree
     - ``mode_a``
     - SS
     - setup, then hold
   * - Global route
     - ``mode_a``
     - SS
     - electrical, setup with 12 ps margin, hold with 15 ps
   * - Hold, five sessions in this order
     - ``mode_a``, ``mode_b``, ``mode_b``, ``shift``, ``shift``
     - FF, FF, SS, SS, FF
     - hold with 10, 5, 5, 10 and 10 ps margin
   * - ECO setup, on the routed layout
     - ``mode_a``
     - SS
     - setup with 3 ps margin, and the ``scan_en`` and ``test_mode`` trees if missing
   * - ECO hold, on the routed layout
     - ``mode_a``
     - FF
     - hold with 5 ps margin

On the sign-off run's layout the global route estimate met setup at +0.01 ps, and the extracted SS wires missed it by 9.6 ps on the same tap registers.
Setup is therefore repaired at global route with 12 ps to spare.

Hold is repaired in a session for each mode and corner, each starting from the database of the one before, because each mode has its own clocks and case analysis.
In the sign-off run, where FF hold had been repaired in ``mode_a`` only, hold missed by 11.2 ps in ``mode_a`` at FF, by 45.8 ps in ``mode_b`` at FF, by 25.5 ps in ``mode_b`` at SS (at the switch synchroniser) and by 195 ps in ``shift``.
A session sees the setup slack of its own mode only, so its margin is kept small.
The first session turns the 2.16 um strips in front of the macro pins into hard blockages before it repairs.
As soft blockages they had let the legaliser pack hold buffers against the capture macro pins, where the router found no path (DRT-0255).

The ECO stages run after the detailed route on extracted wires, and the final stage and the GDS are built from the ECO hold database.
Unchanged cells are locked through legalisation, so only new and resized cells move and only the nets they touch are routed again, in at most 16 rounds.
Extraction reorders every wire of the block, which the detailed router then reads as broken, so each wire is copied before extraction and put back after it.
The router can stop with DRT-1231 on a pin of an untouched net whose old wire blocks its only access point once new cells stand beside it.
The stage then takes the pin from its log, removes that net's wire and routes again, at most four times.
The sign-off run's layout predates the ECO stages in the chain, and its GDS came from the detailed route.

Verification plan
-----------------

The reference model and the testbench are written from this plan and the interface specification, and the testbench is written by an engineer other than the RTL author.
The model is a bit-exact Python model of the separator, predistorter, capture and correlation.
Its generator writes the vector cases into ``tests/cases`` with fixed seeds, and the testbench checks every output sample, every captured word and every correlation result against them.
The cases cover OFDM-like traffic at 8 dB PAPR, amplitude sweeps through every table segment, full-scale corners (I = Q = -32768), valid zero samples, tables with extreme slopes, every coefficient set and short capture lengths.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload_a``
     - sustained traffic in mode A with coefficient changes at frame boundaries, prints ``FIGURE samples_per_cycle`` and ``FIGURE latency_cycles`` and writes the activity for power analysis
   * - ``workload_b``
     - the same in mode B
   * - ``rate_switch``
     - rate changes A to B and B to A under traffic, the write response at the old rate, no AXI address taken during the switch, ``RATE_DONE``, correct outputs within 64 cycles of the new clock
   * - ``capture_corr``
     - capture and correlation at short N, captured x1 + x2 against the input on every word, ``CAP_GAP``, d = 0, the largest legal positive and negative d and one beyond each, N = TAPS and the largest legal N, refused starts and ``CORR_ERR``, window reads while busy
   * - ``fb_faults``
     - ``fb_valid`` gaps and ``FB_GAP``, ``fb_rst_n`` mid-record and ``FB_RESET``, ``fb_clk`` stopped low and stopped high mid-record and ``FB_TIMEOUT``, ``fb_clk`` stopped high at each edge around the record's end, each followed by a correlation and a read of the feedback window
   * - ``axi``
     - RREADY and BREADY held high, toggled every cycle and random, a protocol checker on every channel, write and read ordering, byte strobes, DECERR and SLVERR, and every row of "Outcomes where requests meet" in the interface specification
   * - ``coef``
     - loads and commits of both branches on the same ``in_frame``, a library access stalling one loader with ``in_frame`` between the two completions, a load restarted by a second ``COEF.load``
   * - ``resets``
     - each reset alone in mid-traffic and both together, at the minimum lengths of 55 ns and 16 ns, from a random start state and in each cycle of the macro handover and the capture start crossing, an access in the first ``aclk`` cycle after each reset, ``rst_n`` alone in mode B keeping the rate
   * - ``zero_and_edges``
     - \|s\| swept through every segment with the branch envelope held to the error budget, x1 + x2 = s on every sample with identity coefficients, valid zero samples at two ``R0`` values, full-scale corners, saturation, ``in_valid`` gaps and ``run`` cleared

``workload_a`` and ``workload_b`` must show at least 1.0 samples per cycle and a latency of at most 20 cycles (17 in the pipeline above).

CI runs ``signoff run --only lock,design,bench`` on every landing.
Mutants are run from the first landing whose testbench passes, and every surviving mutant leads to a sharper test.
Coverage is collected from RTL freeze on.

Project scripts
~~~~~~~~~~~~~~~

These scripts cover what the ``signoff`` command does not measure.
They run in ``make signoff`` unless marked CI.

.. list-table::
   :header-rows: 1

   * - Script
     - Passes when
   * - Scan shift simulation
     - a pattern shifted through every chain of the scan-inserted netlist comes out unchanged after the chain length, with ``dclk_a`` and ``dclk_b`` running and one ``scan_clk`` edge per bit
   * - Four-state reset simulation (Icarus)
     - starting with every register unknown, after ``rst_n`` and ``fb_rst_n`` at their minimum lengths, ``core_clk`` runs and ``out_valid``, ``out_frame``, every AXI VALID and READY output, ``irq`` and ``aclk_out`` are known
   * - Netlist clock-switch simulation
     - the pulse and recovery rules under "Switching pulses" hold in the zero-delay run and in the SDF runs at SS, TT and FF
   * - Insertion and skew report
     - every domain meets its insertion cap and 80 ps skew at SS in both functional modes, on the trial tree and on every routed run
   * - SLVT share
     - SLVT cells are at most 28% of all cells
   * - Floorplan check (CI)
     - the placed design and the flow settings match this floorplan and the scan plan (utilisation, keep-outs, pin sides, macro positions and orientations, channels, chains and routing layers M1 to M7)

A script that cannot run counts as failed.
