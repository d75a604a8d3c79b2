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
That limit is the asymptote g = r0 / |s| written in the same floating form.

The 64 entries are split into 8 segments of 8 entries:

* Segments 0 to 6 hold h_k for k = 0 to 6.
* Segment 7 holds the asymptote r0 / sqrt(m) and serves every k >= 7, that is every p below 2^-12 of full-scale power (|s| below 1/64).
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
That entry (address 3, |s| from 1.323 to 1.414 of full scale, reachable only near the diagonals) holds the point where h_0 falls to zero with an infinite slope.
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

With a table that keeps |x1| below full scale the saturations never act, and x1 + x2 = s exactly.

Two special cases are fixed here:

* A valid sample with p = 0 has no direction, and the product j s g is zero.
  Such a sample gives x1 = (0, r0) and x2 = (0, -r0), with r0 from the ``R0`` register, so both branches keep their envelope and still sum to s = 0.
* A cycle without a valid sample (``in_valid`` low, or ``run`` cleared) gives x1 = x2 = 0 and p = 0 downstream.
  The predistorter's memory and the capture see these zeros.

Compensated tables
~~~~~~~~~~~~~~~~~~

The processor may load any table, including one that follows the Chireix-compensated outphasing angle.
In this plan the in-phase part of each branch is fixed at s/2, so the outphasing angle theta between x1 and s satisfies tan(theta) = 2 g.
A table that sets g = tan(theta_c) / 2 for a compensated angle theta_c gives the compensated angle, but the branch envelope is then |s| / (2 cos theta_c), which equals r0 only where theta_c is the ideal angle.
The constant-envelope property therefore holds only for the ideal function.
Forming the branches as s (a +/- j g), with a second interpolated function a(p), would give both, at the price of a second table read every cycle and a correlation engine that rebuilds p through that mapping.
This is listed as open in the design review table.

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
   * - p = I^2 + Q^2 (two squares in two stages, then the sum)
     - ``env_power``
     - 3
   * - Count of leading zero pairs k, mantissa m
     - ``outphase_table``
     - 1
   * - Table address, 64 x 28 read, output register
     - ``outphase_table``
     - 2
   * - Interpolation h = v + d f
     - ``outphase_interp``
     - 2
   * - Branch generation (s h in two stages, shift by k, x1 and x2)
     - ``branch_gen``
     - 3
   * - Tap products x_b(n-m) * G_b,m(n)
     - ``predistorter``
     - 2
   * - Tap sum, round and saturate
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
Word w goes to feedback macro w / 128 at address w mod 128 and holds feedback samples 2w and 2w + 1.
The write address advances on every ``fb_clk`` cycle once the record has started, whatever ``fb_valid`` does, so a gap cannot shift later samples.
A cycle with ``fb_valid`` low sets the sticky ``FB_GAP`` bit.

The eight feedback macros share one glitch-free clock switch, with ``fbmem_wclk`` taken from ``fb_clk`` and ``fbmem_rclk`` from ``core_clk``.
The capture control owns the select.
It hands the macros to the feedback side before a capture and back to the core side when both records are complete.
The select, and the address, data and enable multiplexers, change only while both sides are idle, and each side confirms through a synchronised handshake in its own domain.

Three events end a feedback record early.
In each case the capture is aborted, the error bit is set, the macros return to the core side through the normal handover, and ``CAP_DONE`` is set.

* ``fb_rst_n`` asserted while the feedback side owns the macros sets ``FB_RESET``.
  The core side sees the reset through its own synchroniser, so it does not wait for a record that the reset has cleared.
* ``fb_clk`` stopped while the feedback side owns the macros sets ``FB_TIMEOUT``.
  An activity monitor (a toggle flop on ``fb_clk``, synchronised into the core, with a timeout of 256 core cycles) detects it, and the feedback leg of the macro clock switch is forced off by a gate after its clock gate, which is safe because that clock is not toggling.
  The toggle flop has no reset, so a long ``fb_rst_n`` with ``fb_clk`` running is never taken for a stopped clock.
* A second capture cannot start while one is running (its start gets SLVERR).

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
A start is refused, with ``CORR_ERR`` set and no result written, when N < TAPS, n0 > N - 1 or N - 1 + d > 2047, so the engine never reads outside either record.
Each product is a complex 16 x 16 product, and the real and imaginary sums are kept in 48-bit accumulators.
Result pi is written to the results macro at address pi, real part sign-extended in [63:0] and imaginary part in [127:64].
At TAPS = 2 there are 36 + 8 = 44 passes of up to 2,048 cycles, about 90,000 cycles in all.
