==================================
sws shear-wave direction separator
==================================

Design
======

The shear-wave direction separator (``sws``) takes one depth row at a time as a
frame of 32 lateral positions by 64 slow-time samples of signed 16-bit particle
velocity. It transforms the frame into the wavenumber-frequency plane with an
in-place 2D FFT, keeps the same-sign quadrants as the left-going copy and the
opposite-sign quadrants as the right-going copy inside a programmable frequency
band, and returns both copies in one inverse 2D FFT, the left-going copy in the
real part and the right-going copy in the imaginary part. Each position is then
correlated with the position two over across lags -7 to +7 for both directions
at once. A three-point parabolic fit gives each direction's arrival time, and
the two times are compounded with weights equal to their confidence, the squared
normalized correlation peak. One 64-bit result leaves for each of the 30
position pairs of a row. The block is one flat hard macro in IHP SG13G2 (top
module ``sws``) closed at 143 MHz at the slow corner (1.08 V, 125 C), with hold
also closed at the fast corner. It holds six ``RM_IHPSG13_1P_256x64_c2_bm_bist``
SRAMs and, at ``CORR_LANES = 2``, 53,437 placed cells (run eco-9, section
Size). A partition was rejected because the hold enable, the twiddle bus and
the reference-sample broadcast span the block as single-cycle nets.

The ports, the ring registers and their timing are given in the interface
specification, and the outline, pins, supplies and views in the integration
notes.

Units
=====

The sizing parameter is ``CORR_LANES`` (2 to 6). It was set to 2 after the
first full synthesis, because 2 is the value that brings the placed cell count
nearest the requirements' estimate of 33,000, and it is also the lowest value
allowed. The planned estimates are kept beside the measured figures where a
unit has been measured on its own.

.. list-table::
   :header-rows: 1
   :widths: 24 26 8 12 30

   * - unit
     - module
     - count
     - planned cells
     - measured cells
   * - input stream, frame check, input-bank writes
     - ``sws_in_stream``
     - 1
     - 700
     -
   * - sequencer (row phases, bank schedule, addresses, hold, settings)
     - ``sws_sequencer``
     - 1
     - 2,000
     -
   * - bank switch and SRAM access registers
     - ``sws_bank_port``
     - 6
     - 1,800 in all
     -
   * - radix-2 butterfly lane
     - ``sws_butterfly``
     - 2
     - 6,000 each
     - 8,018 to 10,605 each (trial synthesis, stock and speed mapping,
       runs/butterfly_trial.rst)
   * - twiddle table
     - ``sws_twiddle``
     - 1
     - 400
     -
   * - mask unit
     - ``sws_mask``
     - 1
     - 400
     -
   * - correlator feed (reference broadcast, delay line, energies)
     - ``sws_corr_feed``
     - 1
     - 1,500
     -
   * - correlator lane
     - ``sws_corr_lane``
     - 2
     - 2,600 each
     - about 3,100 each (first full synthesis, four lanes against two)
   * - peak picking
     - ``sws_peak``
     - 1
     - 1,800
     - about 4,800 (first full synthesis)
   * - confidence compounding
     - ``sws_compound``
     - 1
     - 2,500
     -
   * - output stream with skid buffer
     - ``sws_out_stream``
     - 1
     - 500
     -
   * - register ring and settings handshake
     - ``sws_ring``
     - 1
     - 400
     -
   * - wrappers
     - ``sws_sram``, ``sws_clock_gate``, ``sws_sync``, ``sws_reset_sync``
     -
     -
     -

Size
----

The planned size is 53,437 placed cells with 780,226 um2 of cell area, beside
the six SRAMs (559,083 um2). Placed cells are counted as sign-off counts them,
without fill, decap and tap cells and without the SRAMs. The figures are those
of release 1.1's layout (run eco-9), and each row of the table below is one
line of ``make cell-breakdown`` on its final database, beside release 1.0's
(run route-20, which release 1.0.1 kept).

The requirements' estimate of about 33,000 placed cells was made before the
design, so it is corrected here rather than missed. ``CORR_LANES`` is already
at its lowest value of 2. The butterfly lanes and peak picking are larger than
their estimates (section Units). The kit has no flip-flop without a reset pin,
so every datapath flop holds its RESET_B high through a tie cell, shared by up
to eight flops within 40 um. Hold repair, timing and electrical repair and the
clock tree add the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - release 1.1 cells
     - release 1.1 area (um2)
     - release 1.0 cells
     - release 1.0 area (um2)
   * - logic cells from synthesis
     - 39,357
     - 365,603
     - 39,357
     - 365,700
   * - flops, every one a scan flop
     - 4,807
     - 306,080
     - 4,807
     - 306,068
   * - tie cells holding flops' RESET_B high
     - 586
     - 4,253
     - 4,374
     - 31,745
   * - other tie cells (SRAM mask and test inputs, two synchronizer inputs,
       two output bits, and shared ties that also hold flops)
     - 223
     - 1,618
     - 1,240
     - 8,999
   * - hold delay cells
     - 1,311
     - 21,408
     - 1,664
     - 27,173
   * - repair buffers and inverters
     - 6,048
     - 64,435
     - 6,019
     - 65,168
   * - clock tree buffers and inverters
     - 1,008
     - 14,853
     - 2,123
     - 83,290
   * - clock gates
     - 57
     - 1,758
     - 57
     - 1,758
   * - antenna diodes
     - 40
     - 218
     - 42
     - 229
   * - placed cells
     - 53,437
     - 780,226
     - 59,683
     - 890,128
   * - SRAMs, not counted as placed cells
     - 6
     - 559,083
     - 6
     - 559,083

The cell area, not the cell count, sets the outline. The outline was planned
for 700,000 um2 of cell area (flops counted as scan flops, tie cells included,
ABC buffers left out), and the frozen RTL gives 709,369 um2, so the outline is
as planned (section Floorplan).

In release 1.0 each reset tie drove one RESET_B pin, because the flow's tie
repair in the floorplan step places a tie cell for every pin. Release 1.1 shares
them once the cells are placed (``flow/share_ties.tcl``, after global placement):
the loads of each tie master go in groups of up to eight, the library's fanout
limit, that fit in a 40 um square, and one tie stays for each group at the
group's centre. The 5,612 tied pins went from 5,612 ties to 807, and the two
ties on output ports stay as they were (``runs/cell-breakdown.rst``). The
outline did not change. Sharing was assessed as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - concern
     - assessment
   * - output drive
     - ``sg13g2_tiehi`` drives L_HI through one PMOS transistor whose gate is
       held low inside the cell. RESET_B is a static gate load, so eight pins
       and their wire draw only leakage and the output stays at VDD. The
       Liberty sets no limit of its own on L_HI, so the library's defaults of
       0.3 pF and a fanout of 8 apply.
   * - the kit's rules for tie cells
     - The kit's Liberty, netlists and release notes set no limit on the loads
       of one tie cell beyond those defaults. The kit's layout rules have not
       been searched for such a rule.
   * - gate oxide and ESD
     - Tie cells exist so that no gate is wired straight to a supply rail,
       where a supply transient or an ESD event would reach the gate oxide with
       nothing in series. A shared tie keeps this, because every RESET_B still
       hangs on a transistor's drain. No tie net may be joined to VDD, and
       sign-off's antenna check covers the longer tie nets like any other net.
   * - fanout limit of 8
     - A tie drives at most eight pins, or sign-off's fanout check fails on its
       output. The tie step keeps to eight.
   * - scan and test
     - A defect that holds a tie output low keeps every flop of its group in
       reset, so each chain through them shifts only zeros. The chain test
       still finds it, but one fault then covers up to eight flops, possibly on
       several chains, and diagnosis narrows it only to the group. A tie output
       stuck high cannot be detected in either arrangement, because high is its
       intended value.
   * - LVS
     - A shared tie is a net with more pins, both in the layout and in the
       netlist written from the same database, so LVS compares it like any
       other net. The scan-inserted netlist of the hand-off changes with it.
   * - equivalence and electrical checks
     - Every RESET_B still sees a constant 1, so the function is unchanged.
       Sign-off's equivalence check must still prove the new netlist against
       the RTL, and its slew, capacitance and fanout checks pass on the tie
       nets (sign-off of release 1.1).


Formats
=======

Every format is bit-exact against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - quantity
     - format
   * - input sample
     - signed 16-bit
   * - working sample
     - complex, signed 16-bit real and imaginary parts
   * - twiddle
     - signed Q1.15, +1.0 stored as 32767
   * - butterfly output
     - halved at every stage with round-half-up, saturated to 16 bits
   * - correlator input
     - top 12 bits of a filtered sample (arithmetic shift right by 4)
   * - correlation sum, energy
     - signed 30-bit, unsigned 29-bit
   * - arrival time
     - signed, 6 fraction bits, in slow-time samples (10 bits per direction,
       12 bits compounded)
   * - confidence, confidence floor
     - unsigned Q0.12 (0 to 4095)
   * - every quotient
     - truncated toward zero

Saturation (``sat16``) clamps to -32768 and 32767. The shift ``>>>`` is an
arithmetic shift, which rounds toward minus infinity.

.. list-table:: Working word (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - [15:0]
     - real part of sample t = 2j of position p
   * - [31:16]
     - imaginary part of sample t = 2j
   * - [47:32]
     - real part of sample t = 2j+1
   * - [63:48]
     - imaginary part of sample t = 2j+1

After the inverse transform, the real part of a sample is the left-going copy
and the imaginary part is the right-going copy. The input beat and the output
beat are laid out in the interface specification, sections Input stream and
Output stream.

Scaling, a known weakness
-------------------------

All 22 butterfly stages halve, as the requirements fix, so each filtered copy
carries the input scaled by 1/2048. A full-scale plane wave (amplitude 32767)
comes back with a peak of about 16, and its top 12 bits then hold only -1, 0 or
1. No input amplitude avoids this, so the arrival times rest on a correlator
input of a few levels. The formats stand as written until the customer answers
the open question of halving in the forward transform only. The model prints a
histogram of correlator inputs for every test case to make the effect visible.

Transform
=========

Twiddle table and butterfly
---------------------------

The table holds 32 entries T[k] = W64^k = exp(-j 2 pi k / 64), k = 0..31. Each
part is rounded as floor(32768 x + 0.5) and clamped to the Q1.15 range, so
T[0] = (32767, 0) and T[16] = (0, -32768). The 32-point stages use the even
entries.

For complex inputs a and b and twiddle w = (wr, wi), with 17-bit sums and
differences:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - value
   * - top
     - sat16((a + b + 1) >>> 1) for each part
   * - product, forward
     - pr = dr wr - di wi, pi = dr wi + di wr, with d = a - b
   * - product, inverse
     - pr = dr wr + di wi, pi = di wr - dr wi
   * - bottom
     - (sat16((pr + 32768) >>> 16), sat16((pi + 32768) >>> 16))

The inverse conjugates the twiddle by changing the signs of the cross terms in
the multiplier. The stored value is never negated, because the conjugate of
T[16] = -j would need +1.0, which Q1.15 cannot hold.

The lane input register holds the two half sums (a + b + 1) >>> 1 in 16 bits,
the differences and the cross differences with the inverse's sign in 17 bits,
and the twiddle, so that the multiplier's first stage starts from registered
differences. The inverse flag must therefore be valid with the read data at
edge 3, as before. The lane still takes one pair a cycle and its latency is
unchanged (section Timing closure).

Stage order
-----------

The forward transform is decimation in frequency in natural order and leaves
the spectrum in bit-reversed order in both dimensions. The inverse runs on the
bit-reversed layout with conjugated twiddles and leaves both copies in natural
order, so no reordering pass exists.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pass
     - distances
     - pair and twiddle index e
   * - forward slow time
     - d = 32, 16, 8, 4, 2, 1
     - (t, t+d) with t mod 2d < d, e = (t mod d)(32/d)
   * - forward position
     - D = 16, 8, 4, 2, 1
     - (p, p+D) with p mod 2D < D, e = 2 (p mod D)(16/D)
   * - inverse position
     - D = 1, 2, 4, 8, 16
     - (p, p+D), g = p div 2D, e = 2 bitrev(g, log2(16/D)) D
   * - inverse slow time
     - d = 1, 2, 4, 8, 16, 32
     - (t, t+d), g = t div 2d, e = bitrev(g, log2(32/d)) d

A bit reversal over zero bits is 0.

Mask
====

The mask is applied to the outputs of the last forward stage (D = 1) before
they are written back. A sample at (p, t) then holds bin k = bitrev5(p) and
f = bitrev6(t) = 32 b + bitrev5(j) for t = 2j + b. The signed bins are
ks = k - 32 for k > 16 and fs = f - 64 for f > 32. The bin is formed from the
sequencer's full position and column indices and the word half, never from the
bank address, which lacks the parity bits that carry the signs.

A bin is in the band when k is neither 0 nor 16, f is neither 0 nor 32, and
band_lo <= \|fs\| <= band_hi. The Nyquist lines k = 16 and f = 32 are cleared
because a Nyquist bin has no sign, and keeping it would break the conjugate
symmetry that makes each inverse copy real.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bin
     - masked value Y
   * - in band, sign(ks) = sign(fs)
     - Y = X (left-going, real part)
   * - in band, signs differ
     - Y = j X = (sat16(-im), re) (right-going, imaginary part)
   * - any other bin
     - Y = 0

A band with band_lo > band_hi is empty, and both copies are then zero. Because
f = 0 is always cleared, band_lo = 0 acts as 1 and band_hi = 0 gives an empty
band. A wave that travels toward higher positions, such as
cos(2 pi (f0 t / 64 - k0 p / 32)), falls in opposite-sign bins and returns in
the imaginary part.

Memories and bank schedule
==========================

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - memory
     - instances
     - contents
   * - working banks W0 to W3
     - 4
     - the complex frame (1,024 words), after the inverse both filtered copies
   * - input banks I0, I1
     - 2
     - the next input frame (512 beats)

Every SRAM is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``sws_sram``, with
A_BM all ones, A_DLY tied to 1 and every A_BIST pin tied to 0. The read takes
up to 5.4 ns at the slow corner, so every read is registered at the macro's
pins.

Mapping
-------

Working word (p, j), with position p and word column j = 0..31, is held in bank
W(2 parity(p) + parity(j)) at address {p[4:1], j[4:1]}, where parity is the
exclusive OR of all five bits. Input beat b is held in I(b[0]) at address
b[8:1]. The load pass turns input beat (p, m) into working words (p, 2m), with
samples 0 and 1 of the beat, and (p, 2m+1), with samples 2 and 3, all imaginary
parts zero. The two words differ in parity(j), so they are written to two
different banks in one cycle.

A butterfly pair at a distance of two samples or more, in either dimension,
lies in two words that differ in exactly one bit of p or of j, and so in two
banks. At slow-time distance one the pair lies inside one word, and each lane
takes one whole word.

Schedule
--------

A stage takes 512 cycles with counter c = 0..511, pair index q = c[8:5] and
g = c[4:0]. Word A has a 0 inserted into q at bit position b, and word B is its
partner with that bit set.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - stage
     - words of cycle c
   * - slow time, d >= 2
     - p = gray5(g), j = q with 0 at bit log2(d/2), partner j xor d/2
   * - slow time, d = 1
     - p = gray5(g), j = q with 0 at bit 0, partner j xor 1
   * - position, distance D
     - j = gray5(g), p = q with 0 at bit log2(D), partner p xor D

At d >= 2 and in position stages, lane 0 takes the even samples of A and B and
lane 1 the odd samples, and each lane writes top to A and bottom to B. At d = 1
lane 0 takes A's two samples and lane 1 B's two samples.

The two reads of a cycle share parity(p) in a slow-time stage and parity(j) in
a position stage. Consecutive Gray codes differ in one bit, so that shared
parity alternates every cycle, also across the wrap of g and across stage
boundaries of one dimension. The reads of cycle c therefore use one pair of
banks ({W0, W1} or {W2, W3} in slow time, {W0, W2} or {W1, W3} by position)
and the reads of cycle c+1 the other pair.

.. list-table:: Butterfly pipeline
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 0
     - access register in the bank port
   * - 1
     - SRAM read
   * - 2
     - read register at the macro's pins
   * - 3
     - lane input register with the half sums, the differences and the cross
       differences formed after the bank select, the inverse's sign applied
       before it, and the twiddle
   * - 4, 5
     - multiplier stages
   * - 6
     - add, round and saturate (lane output), mask after it
   * - 7
     - write access register in the bank port
   * - 8
     - SRAM write

A word is read at edge 1 and written back at edge 8, so the read-to-write-back
latency is 7 cycles, within the limit of 8. The latency must be odd, because
the writes of cycle c then carry the parity class of cycle c-7, which is the
opposite one, and fall in the two banks that the reads of cycle c leave free.

Data dependency
---------------

Each stage reads and writes every word exactly once, in place. Within one
dimension the next stage reads a word at the same g and at a pair index that
differs by at most 8, so the word is read again at least 512 - 8 x 32 = 256
cycles after it was read, that is at least 249 cycles after it was written
back. Where two stages use the same order (slow time d = 2 and d = 1) the gap
is exactly 512 cycles, 505 after the write. No stall is needed inside a
dimension.

At a change of dimension the parity class moves from parity(p) to parity(j) or
back, so for 7 cycles a read and a write can meet on one bank, and the first
reads of the new dimension need words that the last 7 reads of the old one have
not yet written. The sequencer therefore issues no read for 7 cycles after
every change of pass (after forward slow time, after forward position, after
inverse position and after inverse slow time). The last write of the old pass
then lands at the edge before the first read of the new pass, which empties the
pipeline and orders every write before the read that depends on it. A drain of
6 would put that read on the same edge as the last write. The load pass ends
with the same drain. An assertion in ``sws_sram`` fails on two accesses to one
bank in one cycle.

Row schedule
============

A row runs the settings handshake, the load pass, the forward and inverse
transforms and the correlation in sequence. The next frame streams into the
input banks after the load pass has read them, so input and output do not
pause the block unless they are held back. The next row may start while peak
picking and compounding finish the last pair.

Lanes take adjacent lags of one pair, from lag -7 up, so a pair takes
ceil(15/L) passes at L = ``CORR_LANES``. A pass streams the 64 samples of the
pair through the lanes after a fill of 2 (L/2 + 1) cycles (integer division),
which loads the compared-sample delay line. Starting and ending the
correlation take 4 cycles.

.. list-table:: Row phases at ``CORR_LANES = 2``
   :header-rows: 1
   :widths: 60 20 20

   * - phase
     - cycles
     - source
   * - settings handshake and return to idle
     - 33
     - test=workload
   * - load pass, 512 cycles and a drain of 7
     - 520
     - derived
   * - forward transform, 11 stages of 512 and two drains of 7
     - 5,646
     - derived
   * - inverse transform, 11 stages of 512 and two drains of 7
     - 5,646
     - derived
   * - correlation, 30 pairs of 8 passes of 68 cycles, and 4
     - 16,324
     - derived
   * - row, output never stalled
     - 28,169
     - test=workload

The handshake figure is the measured row less the other phases. The last pair
goes through peak picking and compounding while the next row runs its
handshake and load pass, so it adds nothing to the row.

The limit is 14,300 + 28,800/L cycles a row, which the requirements split into
11,300 for the transform, 28,800/L for correlation and 3,000 of overhead. The
transform takes 22 x 512 + 4 x 7 = 11,292 cycles. At two lanes the correlation
takes 1,924 cycles more than its share of 14,400, because of the fill and the
last pass, and the overhead absorbs that excess.

.. list-table:: Cycle budget by lane count
   :header-rows: 1
   :widths: 8 10 12 14 18 14 12 12

   * - L
     - passes
     - pass cycles
     - pair time
     - correlation
     - row
     - limit
     - margin
   * - 2
     - 8
     - 68
     - 544
     - 16,324
     - 28,169
     - 28,700
     - 531
   * - 3
     - 5
     - 68
     - 340
     - 10,204
     - 22,046
     - 23,900
     - 1,854
   * - 4
     - 4
     - 70
     - 280
     - 8,404
     - 20,243
     - 21,500
     - 1,257
   * - 5
     - 3
     - 70
     - 210
     - 6,304
     - 18,148
     - 20,060
     - 1,912
   * - 6
     - 3
     - 72
     - 216
     - 6,484
     - 18,326
     - 19,100
     - 774

The row at two lanes is the figure that the workload run prints
(``FIGURE row_cycles 28169``, ``FIGURE lanes 2``). The rows at the other lane
counts were measured with the same frames on a development testbench before
``CORR_LANES`` was set, and the block is no longer built at those counts. Six
lanes are slower than five, because both take three passes and the fill grows
with the lane count. The row figures hold with the output never stalled.

Correlation, peak and compounding
=================================

The correlator input is x = sample >>> 4, the left copy from the real part and
the right copy from the imaginary part. For pair p = 0..29 with q = p + 2, and
for each direction:

* E_p is the sum over t = 0..63 of x(p, t)^2, and E_q likewise.
* C(tau) is the sum over t = 0..63 with 0 <= t + tau <= 63 of
  x(p, t) x(q, t + tau), for tau = -7..7. Products outside the frame are zero.

The reference sample of position p is broadcast to every lane, and each lane
takes the compared sample from its own stage of a delay line. Each lane holds
two signed 12x12 multiply-accumulators, one for each direction.

The peak m is the lag of the largest C, and the lowest lag wins a tie. With
C0 = C(m) and den = C(m-1) - 2 C0 + C(m+1), the fraction is
trunc(32 (C(m-1) - C(m+1)) / den) and the time is 64 m + frac. Because C(m-1)
is strictly below C0, den is negative at every interior peak and \|frac\| is at
most 32. The confidence is min(4095, floor(4096 C0^2 / (E_p E_q))).

The left-going time is negated (tL = -time_left, tR = time_right), so that a
positive time is the travel time from p to p+2 in the direction of propagation
for both copies. Without the negation a wave seen in both copies would give
times of opposite sign that cancel when compounded.

With the confidence floor F, each weight is wL = cL if cL >= F and 0 otherwise,
and wR likewise. The compounded time is
t = trunc((wL tL + wR tR) / (wL + wR)) with valid = 1.

.. list-table:: Limit cases
   :header-rows: 1
   :widths: 42 58

   * - case
     - result
   * - C0^2 = E_p E_q (proportional sequences)
     - quotient 4096 saturates to 4095. By the Cauchy-Schwarz inequality the
       quotient never exceeds 4096.
   * - E_p E_q = 0 (silent position, empty band)
     - confidence 0
   * - C0 <= 0 (no positive peak)
     - confidence 0, the time is still reported
   * - m = -7 or +7
     - fraction 0, time 64 m
   * - den = 0
     - fraction 0
   * - cL < F
     - wL = 0, and likewise for the right copy
   * - cL = F
     - passes, wL = cL
   * - one weight zero
     - t equals the other direction's time exactly
   * - wL + wR = 0
     - t = 0, valid = 0

A floor of 0 passes every confidence. Peak picking and compounding must finish a
pair within one pair's correlation time at the chosen lane count (544 cycles at
two lanes, 210 at five), and an assertion in ``sws_peak`` and one in
``sws_compound`` fail if a pair arrives while the unit is busy.

Hold enable
===========

The hold enable stops the row engine when the output stream cannot take another
result. It is one register in ``sws_sequencer``. If it is set at edge n, every
pipeline, counter and address register of the row engine keeps its value at edge
n+1, and every SRAM access of the row engine is disabled (A_MEN low) for that
edge, so each read register sees the same A_DOUT when the hold ends. The held
units are the sequencer counters, the load pass, the butterflies, the mask, the
correlator feed and lanes, peak picking and compounding. The hold reaches about
3,000 registers through the enables of the ``sws_clock_gate`` instances, never
through a multiplexer at each flop, and closes as a single-cycle path with no
exception.

The input stream and its writes into I0 and I1, the output stream, the ring, the
settings handshake and the hold register itself are never held. An input beat
accepted while the engine is held is therefore always written. The output
stream, whose queue holds three results with its output register, raises its
almost-full flag while it holds two and still has room for one more result,
because a result can leave compounding in the cycle in which the hold register
is being set.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - clock
     - pin
     - func
     - shift
     - domain
   * - ``clk``
     - southwest corner
     - 6.99 ns (143 MHz)
     - 40 ns
     - all but the ring
   * - ``ring_clk``
     - north edge
     - 50 ns (20 MHz)
     - 40 ns
     - register ring

The two clocks are asynchronous. Setup uncertainty is 210 ps and hold
uncertainty 50 ps. Every path between the domains goes through ``sws_sync`` or
is the snapshot register, which is stable whenever the core reads it.

Settings handshake
------------------

Settings cross from the ring to the core by a four-phase level handshake, with
request and acknowledge both idle low and each passed through a two-flop
``sws_sync``. The sequencer runs one handshake before each row start, once a
complete frame is waiting and the engine is idle.

#. The core raises the request.
#. When the ring sees the synchronized request high with the acknowledge low, it
   loads the 22-bit snapshot register from the settings register, and it raises
   the acknowledge one ``ring_clk`` edge later.
#. On the first cycle in which the core sees the synchronized acknowledge high,
   it loads the snapshot into its own settings register and drops the request.
#. The ring drops the acknowledge when the synchronized request is low. The
   core raises the request again only after it has seen the acknowledge low.

The snapshot register has no reset and changes only at step 2, so the core never
loads bits that are changing. The core copies its loaded settings into the
active settings at the row start, and the row uses them throughout. A ring
update that lands after the snapshot edge applies to the next row. From the
rise of the request to the core's load the handshake takes at most 4
``ring_clk`` periods and 4 ``clk`` cycles, about 33 ``clk`` cycles, inside its
budget of 50.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Each asserts
asynchronously and releases through its own two-flop ``sws_reset_sync``, so the
domain leaves reset at the second edge of its clock after the pin rises. Control
registers have an asynchronous reset and datapath registers have none, because
every datapath value is qualified by a control register.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - lost
     - kept
   * - ``rst_n`` alone
     - the frame in the input buffer, a partial input frame, the row in flight,
       results not yet sent, the core's loaded settings
     - the ring's settings, its shift register and its traffic
   * - ``ring_rst_n`` alone
     - the settings (back to band_lo = 1, band_hi = 31, floor 0), the shift
       register, a handshake in flight
     - the snapshot register, every row, frame and result of the core
   * - both
     - all of the above
     - nothing

After a core reset the input counts the next accepted beat as beat 0, so the
rest of a frame that was cut ends with an early TLAST and is dropped. The
request stays low until a complete frame has arrived, at the earliest 521
``clk`` cycles after ``rst_n`` falls (3.47 us at 6.66 ns). A handshake that the
reset cut ends only when the ring's request synchronizer samples the request
low: the ring's acknowledge falls by the third ``ring_clk`` edge after the fall,
and the core sees that two ``clk`` cycles later. From the fall of ``rst_n`` until
the next row starts, ``ring_clk`` must therefore run with a period of at most
1 us, so that the next handshake starts with both sides idle and the row takes a
fresh snapshot. With a period over about 1.7 us, or ``ring_clk`` stopped, the
row can take the cut handshake's snapshot, and over about 1.15 us the buffer is
released late.

A ring reset drops the acknowledge at once. If the core's acknowledge
synchronizer had already passed the acknowledge, the core loads the snapshot
taken before the reset, which is complete and stable. Otherwise the request
stays high, the row waits while the ring is in reset, and once the ring leaves
reset it answers with a snapshot of what it then holds.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 4 ``clk`` cycles, clock running; ``ring_clk`` at a period of at most
       1 us from the fall until the next row starts
     - two edges for the two flops of the reset synchronizer and two for the
       two flops of the acknowledge synchronizer that it clears, so both hold
       their reset value on a running clock before release, and every SRAM sees
       an edge with A_MEN low, which ends an access that the reset cut. The
       ``ring_clk`` bound lets the ring end a handshake that the reset cut
       (above).
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clock running
     - the same for the ring's reset synchronizer and its request
       synchronizer. The 200 ns also exceed the 2 ``clk`` cycles in which the
       core's acknowledge synchronizer sees the acknowledge fall, so any load
       of the old snapshot is over before the ring can reload it.

While the core is in reset ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and while the ring is in reset ``ring_sdo`` is low and every shift and update is
ignored.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - mode
     - meaning
     - case analysis
   * - ``func``
     - normal operation
     - scan_mode = 0, scan_en = 0
   * - ``shift``
     - scan shift at 25 MHz on both clocks
     - scan_mode = 1, scan_en = 1

Every flop is a scan flop. The flow stitches eight chains on ``clk`` (scan_in
and scan_out 0 to 7) and one on ``ring_clk`` (chain 8), so no chain crosses a
clock and no lockup latch is needed. The RTL declares the scan ports and ties
scan_out low. Clock gates are ``sg13g2_slgcp_1`` behind ``sws_clock_gate``, with
scan_en on the test enable, so every flop shifts. Under scan_mode each reset
synchronizer is bypassed and passes its reset pin straight through, which makes
the asynchronous resets controllable from the pins. No chain ends on the first
stage of a synchronizer, because that flop can capture a changing asynchronous
input and needs a following flop to settle before the value reaches scan_out.

Floorplan
=========

The floorplan is generated by ``flow/floorplan.py`` from the synthesized
netlist and ``flow/floorplan.toml`` (``make floorplan``). The figures below are
those of the frozen outline (run route-10), whose floorplan check
(``make check-floorplan``) passes.
Coordinates are in um from the lower left corner of the die.

Outline
-------

The core is a 3:2 rectangle at 53% starting utilization with the macros
counted, sized from the measured cell area and fixed at RTL freeze (section RTL
freeze). Each SRAM is 784.48 x 118.78 um
(93,180.5 um2) by its LEF, so the six take 559,083 um2.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - quantity
     - value
   * - cell area, flops counted as scan flops, ABC buffers left out
     - 709,369 um2
   * - cell and macro area
     - 1,268,452 um2
   * - core, width sqrt(1.5 A) on the site grid, height on the row grid
     - 1,894.08 x 1,262.52 um (334 rows of 3.78 um)
   * - starting utilization
     - 53.0%
   * - die, with margins of 10.08 um and 11.34 um
     - 1,914.24 x 1,285.20 um
   * - macro share of the core
     - 23.4%
   * - cell utilization outside the macros
     - 38.7%
   * - utilization of the routed block (eco-1, cells, taps and macros)
     - 59.8%

W0 and W1 stand at the two side edges, so the gap between them is the core
width less two strips, 324.8 um. The generator stops below 140 um, which is two
20 um halos and 100 um of routing for the input-bank read data. The core reaches
that width at a cell area of about 473,000 um2, 33% under the measured area.

Macros and regions
------------------

The strips block Metal1 to Metal4 and have every pin on their south edge in
orientation R0, with clock, address and controls near the middle (A_CLK
386.4 um from the west end) and the data bits spread along the length.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 14 38

   * - macro
     - lower left corner
     - orientation
     - pins face
     - place
   * - I0
     - 10.08, 1,152.90
     - R0
     - south
     - north edge, west corner
   * - I1
     - 804.48, 1,152.90
     - R0
     - south
     - north edge, east of I0
   * - W0
     - 10.08, 963.90
     - R0
     - south
     - west edge, below the channel
   * - W1
     - 1,119.36, 963.90
     - R0
     - south
     - east edge, below the channel
   * - W2
     - 274.56, 11.34
     - MX
     - north
     - south edge, 264.5 um from the west corner
   * - W3
     - 1,119.36, 11.34
     - MX
     - north
     - south-east corner

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - place
     - y
     - contents
   * - north row
     - 1,152.90 to 1,271.68
     - I0 and I1, 9.9 um apart, and the ring strip of 315.2 um east of I1
   * - channel
     - 1,082.68 to 1,152.90
     - the input-bank region, 10 rows from 1,103.76 to 1,141.56 over the
       full core width: input-bank access and read registers, their clock
       gates, the register ring and its reset synchronizer
   * - second row
     - 963.90 to 1,082.68
     - W0 and W1, 324.8 um apart
   * - band
     - 130.12 to 963.90
     - 833.8 um tall, 813.8 um inside the halos: input stream at the west
       edge, sequencer, butterfly lanes with the twiddle table and mask,
       correlator feed and lanes, peak and compounding, output stream at the
       east edge
   * - south row
     - 11.34 to 130.12
     - W2 and W3, 60.3 um apart, with the scan pins between them

Halos are 20 um on the three edges of a strip without pins and 10 um on its pin
edge, so that the access registers sit at the pins. The whole W0/W1 gap, from
W0's pin-edge halo to the lower edge of the channel, is kept free of cells.
Keep-outs are made by cutting the placement rows, because the global placer
counts every placement blockage inside the input-bank region and then diverges
(GPL-0305).

The input-bank region holds every register that samples an I0 or I1 A_DOUT pin
within the 350 um of wire that the pin's load limit of 0.064 pF allows. It
guides global placement only and is removed before legalization, because the
detailed placer rejects every fence tried (runs/place-fence.rst).
Legalization moves cells by 3.3 um on average, and in place-7 all 1,066
members lie in the channel. Nothing keeps cells that later steps add, such as
hold buffers, in the channel.

The correlator lanes are not given a placement of their own. The slack-weighted
placement of the reference document on linear cell placement with net delay
reserves has not been used.

Departures from the reviewed floorplan
--------------------------------------

The measured cell area is within 0.4% of the 700,000 um2 that the outline was
planned for (section Size), so the outline is as planned and the fallback of
finding R11 of the design review (input-bank read data over W0 and W1 on Metal5
and TopMetal1) is not needed. The arrangement inside the outline differs from
the floorplan that the design review examined, in the points below.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - item
     - reviewed
     - as built
     - reason
   * - north row
     - I0 and I1 centred, 180 um apart
     - side by side from the west edge
     - frees a strip of 310.4 um at the north-east corner for the ring pins
   * - second row
     - W0 and W1 centred, 180 um apart
     - at the west and east edges, 320.0 um apart
     - the widest gap for the input-bank read data into the band
   * - south row
     - W2 and W3 centred, W2 set in from the west
     - W3 at the south-east corner, W2 60.3 um west of it
     - 259.7 um of free corner around the clock pin, and room for the scan
       pins between the strips
   * - halos
     - 40 um at the strip ends, 10 um on the long edges
     - 20 um on three edges, 10 um on the pin edge
     - the 140 um gap minimum above assumes them. No cell lies in a halo
       (floorplan check), and routing at the strip ends is not yet checked
   * - input-bank region
     - a fence for placement
     - guides global placement only
     - the detailed placer rejects the fence (DPL-0033, DPL-0008)

Pins
----

Every interface has its own range on one edge, and the pin placer chooses the
order within a range. The ranges and the positions of place-7 are listed in the
integration notes, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - pins
     - edge
     - place
   * - ``clk``, ``rst_n``
     - south
     - the clock corner, west of W2
   * - ``s_axis_*``
     - west
     - within the band
   * - ``m_axis_*``
     - east
     - within the band
   * - ``ring_*``
     - north
     - the ring strip, east of I1
   * - ``scan_*``
     - south
     - between W2 and W3

Clock tree
==========

The clock enters at the south-west corner. ``flow/clock_trunk.tcl`` builds the
tree from the sinks up. Each clock gate is placed at the centre of its flops and
drives a domain of three buffer levels: a root beside the gate, mid buffers for
groups of up to eight leaves, and leaf buffers for groups of up to eight sinks,
each at the centre of what it drives. Three levels of eight serve 512 sinks,
so a gate with more, as each butterfly lane's 525 flops, drives a root for each
part of up to 512 by place. The 286 ungated registers form five such
domains of up to 64 flops by place, and the SRAM clock pins one domain for each
quadrant with a leaf for each pin, so every ``clk`` sink is the same number of
stages below its gate or domain root. Each domain buffer is the smallest of
``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose loads see 0.16 ns of slew (leaves)
or 0.10 ns (roots and mids) at the slow corner. Above the domains a trunk of five
``sg13g2_buf_16`` about 450 um apart runs from the port to the centre of the band,
the centre drives one node in each quadrant, and each node drives taps of up to
seven nearby gates and domain roots. An entry whose sinks are more than 0.2 ns
earlier than the latest entry's middle gets a chain of ``sg13g2_buf_2`` at its
pin (``runs/clock-tree.rst``).

The limits of 2.7 ns of insertion delay and 0.6 ns of skew hold over every
``clk`` sink, the six A_CLK pins included, at both corners. They are measured
on the routed layout with its extraction at each corner and with the 5% late
derate of the constraints, as the chip will see the block
(``make check-clock-tree``). The target is 2.55 ns at the slow corner, one stage
of the spread (0.15 ns) under the limit, so that an ECO that splits a loaded
node or buffers a clock pin keeps the limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - quantity
     - target
     - limit
     - release 1.1 (eco-9), slow (fast)
   * - insertion delay over every ``clk`` sink
     - 2.55 ns
     - 2.7 ns
     - 1.945 to 2.304 ns (0.857 to 1.036 ns)
   * - skew over every ``clk`` sink
     - 0.45 ns
     - 0.6 ns
     - 0.359 ns (0.179 ns)

The clock nets are routed from Metal4 up, where the wire resistance is a
quarter of Metal2's. The latest sinks are the control registers of I0
(``access_enable``, ``read_pending``). Release 1.0's tree, with the builder's ``sg13g2_buf_16`` below
the gates, read 2.103 to 2.499 ns and 0.395 ns on route-22
(``runs/clock-tree.rst``, ``runs/closure.rst``). The tree has 1,008 clock
buffers and inverters (2,123 in release 1.0), and the clock network takes
8.39 mW of the workload's 43.97 mW at the typical corner (30.49 of 66.43 mW in
release 1.0; signoff-10 and signoff-8).

The six A_CLK pins are sinks like any other and get no planned lead, at either
speed grade. With each read register beside its pin the reads keep 0.49 to
0.51 ns at 6.66 ns (route-27 and route-28, the flow's extraction), so a lead
would spend the skew budget for time that the read does not need; the SRAM
inputs (3.6 ns of setup at 6.66 ns) and the hold enable into ``A_MEN`` and
``A_REN`` (2.9 ns) would have lent it. The SRAM inputs need
about 1.1 ns of hold at the slow corner (A_DIN 1.03 ns), so each of the 75 used
inputs of a macro (A_ADDR, A_DIN, A_MEN, A_WEN, A_REN) takes one or two delay
cells, 450 to 900 in all, counted in the repair allowance. A leaf drives at most
eight sinks, because of the library's fanout limit. ``ring_clk`` has its own
small tree from the north edge.

Power grid
==========

The grid is written in ``flow/pdn.tcl``. The Metal1 rails connect straight to
vertical TopMetal1 straps, which are the block's supply pins, and each SRAM has
a macro grid of Metal5 stripes across its Metal4 supply pins, with VDD! and
VDDARRAY! joined to VDD and VSS! to VSS. TopMetal2 is left to the chip grid,
and no signal is routed above TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - layer
     - shapes
     - connects
   * - Metal1
     - rails along the rows, 0.44 um
     - every standard cell
   * - Metal5
     - over each SRAM only, stripes 2.0 um wide at 15.0 um pitch
     - the SRAM's Metal4 supply pins to TopMetal1
   * - TopMetal1
     - vertical straps 4.0 um wide over the full die height, 75.6 um
       pitch for each net, VSS at x = 23.68 + 75.6 n and VDD at
       x = 61.48 + 75.6 n (n = 0 to 24)
     - the Metal1 rails through via stacks, and the chip grid above

The horizontal Metal5 stripes over the logic of the reviewed grid are not
built. With them, pdngen left the rails near each stripe unconnected
(PDN-0179), because a Metal5 stripe keeps the Metal1 to TopMetal1 stacks of the
other net off the nearest rails. This is an open item, because the grid now
carries the current of the rails along Metal1 over half a strap pitch (37.8 um)
to the nearest stack.

The static drop target is 2% of the rail (21.6 mV at 1.08 V) inside the 3%
limit (32.4 mV) for each rail. The 3% is the block's share of the chip's
budget, and the chip grid's own drop adds to it. The drop is measured with the
power of the workload run, fed only where the chip's TopMetal2 straps cross the
TopMetal1 straps, with the chip grid that the integration notes state (section
Chip grid). It is 0.546 mV on VSS and 0.901 mV on VDD at the typical corner,
0.046% and 0.075% of its 1.2 V (signoff-10).

Timing closure
==============

Sign-off extracts the routed layout with the kit's OpenRCX rules and the
technology LEF's cut resistances, and scales the capacitance by 1.12 at the slow
corner and by 0.88 at the fast one. The flow estimates wires in the same way at
every stage (``flow/set_rc.tcl``), and its final report reads its own extraction
with the same scaling for each corner (``flow/final_corners.tcl``). The flow's
final setup and hold slack must lie within 10 ps of sign-off's at each corner.
On route-13, route-19 and route-22 they agree within 1 ps
(``runs/correlation.rst``, ``runs/closure.rst``).

The kit allows transitions of 2.5 ns, about a third of the period. The flow
holds every pin to 1.0 ns (``flow/sws_flow.sdc``), because single-drive gates of
the bank-select multiplexer carried 100 to 120 fF at up to 2 ns of slew on
route-10 and set the worst paths. Sign-off keeps the kit's limit.

The layout serves two speed grades, 150 MHz (6.66 ns) and 143 MHz (6.99 ns).
The flow implements it at 6.66 ns, and sign-off times the same layout once at
each period (``signoff/sws_150.toml`` and ``signoff/sws.toml``). The constraints
take the period from ``SWS_PERIOD``, and the reset and crossing bounds follow it.

The butterfly loop has no spare cycle. Its read-to-write-back latency must be
odd and at most 8 (section Memories and bank schedule), so it is 7, and every
one of its seven stages must close in one period. A write into a bank is a
register-to-register transfer from the band to the SRAM row in one cycle, and
a read ends at a register beside the macro's pins.

The read sets the floor. The kit's slow SRAM view gives ``A_DOUT`` 5.15 to
5.29 ns after a sharp ``A_CLK`` over its load table, 5.41 to 5.55 ns with the
5% late derate. With the read register's setup (0.31 to 0.36 ns), 0.21 ns of
uncertainty and the derates on the clock branches below their common point
(about 0.1 ns), a read needs about 6.0 to 6.2 ns with a perfect layout and the
SRAM clocked with its registers. The flow places each read register beside its
pin after global placement (``flow/read_registers.tcl``), because the
wirelength-driven placer had pulled them up to 760 um towards the butterflies,
and release 1.1's layout missed 6.66 ns there by 0.137 ns (``runs/first-150.rst``).

The lane's input register holds the differences rather than the words, so the
subtraction falls in the stage of the bank select, which had 3.5 ns to spare,
and not in the multiplier's first stage, which met 6.66 ns by 2 ps without it
(route-27, ``runs/route-27.rst``). On route-28 the loop's stages need 6.19 to
6.22 ns from the read register to the lane output and 6.47 ns for the mask and
write select into the bank access registers, which crosses from the band to
the SRAM rows of the fixed macro placement. The worst path of the block, the
write select's control from ``u_sequencer.early_load`` through repair's fanout
trees into every W bank's data select, needs 6.60 ns (``runs/route-28.rst``).
So this architecture, with its macro placement, reaches about 6.5 ns, the
write-back across the floorplan, once that control is driven by a register for
each bank; below about 6.2 ns the butterfly's stages and the read bind, and the
read gains only by clocking the SRAMs early.

Placement is wirelength-driven. Timing-driven placement gave better setup
after global route, but its layouts did not route clean (route-16, route-18).
An ECO round repairs timing only where it misses, and ends the loop when sign-off's
extraction shows setup and hold met at both corners, no pin over the kit's
transition or capacitance limits, no clock pin over 170 ps and no clock net over
eight loads, and the detailed router's report of the layout has no marker
(``make eco``). A round mends load and slew with buffers and upsized drivers of
its own, not with the resizer's design repair, which counts antenna diodes as
loads; it mends setup by sizing and pin swaps only, and takes the wires off
every net that a router marker names so that the router lays them anew
(``runs/eco-9.rst``).

Verification
============

The testbench ``tb/sws_tb.sv`` checks every result bit-exact against the
reference model's cases in tests/cases. All 12 of its runs pass in
``make bench``, which also runs coverage (at least 90% of lines and branches,
met) and mutants (27 of 30 killed over all modules, 18 of 20 in control
logic, in signoff-5). The assertions in ``sws_sram``, ``sws_peak``, ``sws_compound``,
``sws_corr_feed``, ``sws_in_stream`` and ``sws_bank_port`` are active in every
run. The backpressure run ends with two rows sent back to back under random
backpressure on both streams. Its figures and the workload's are given in the
Bench results document.

Each surviving mutant is unreachable or equivalent, for the reason below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - reason it survives
   * - a bit of the high half of an energy accumulator in ``sws_corr_feed``
     - unreachable. After 22 halving stages a correlator input is a few levels
       wide, so an energy is at most about 5,000, below 2^15, and the high
       half stays zero.
   * - ``finish_reference`` stuck at 0 in ``sws_corr_feed`` (control)
     - unreachable for the same energy bound. The cycle that it enables only
       adds the last carry of the low half into the high half, and an energy
       below 2^15 gives no carry.
   * - A_MEN of W2 stuck at 1
     - equivalent. The extra access repeats a held access at the same
       address with the same data, so the read register sees the same word.
   * - ``read_pending`` of I0 stuck at 1 (control)
     - equivalent. The SRAM output changes only on a read, so reloading the
       read register with A_DOUT gives the word that it already holds.
   * - bit 3 of the step decode at step 22 in ``sws_sequencer``
     - unreachable. The step counter ends at 22 and never reaches 30, the
       only step that the changed decode would also match.

RTL changes after the first full run
====================================

Each change below was called for by a sign-off or flow report of a routed run
(``runs/``). The bench, coverage and mutants pass after each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - module
     - change
     - reason
   * - ``sws_in_stream``
     - every input-bank write (valid, bank, address, data) is registered in
       the band, and ``frame_ready`` rises one cycle later, so the last write
       of a frame still precedes the load pass
     - signoff-1: the worst setup path (-2.558 ns) ran from the skid register
       through the skid multiplexer and a fanout tree into the I0 write
       registers in the channel, through the W0/W1 gap
   * - ``sws_sequencer``
     - ``cfg_low`` is formed from ``cfg_insert`` instead of being a register
       of its own
     - signoff-1 and signoff-2: its top bit was always 0 and its next bit
       always equal to ``cfg_insert[4]``, so synthesis removed and merged
       them, and the rtl check compared the RTL from states that cannot occur
       (12 sequencer registers)
   * - ``sws_peak``
     - the fraction denominator rise + fall of each direction is summed at
       capture, and the direction select then picks the sum
     - signoff-2: the direction select and a 31-bit adder in one cycle missed
       setup by 0.850 ns (``direction`` to ``divisor[12]``)
   * - ``sws_mask``
     - both candidates of the inner select are masked, and the select then
       picks one, so the select no longer leads the 16-bit negation
     - route-8: the select's fanout tree, the negation and the wire to W3 missed
       setup by 0.27 ns after the tree and at global route
       (``output_inner`` to ``u_bank_w3.access_write_data[41]``)
   * - ``sws_butterfly``
     - the half sums, differences and cross differences are formed ahead of
       the lane input register, which holds them instead of a, b and the
       inverse flag (35 flops more a lane)
     - route-27, at 6.66 ns: the lane input to the multiplier's first stage
       (``a_im`` to ``first_low_sum_re``) missed by 0.088 ns after the tree and
       by 0.463 ns after global-route repair, while the stage before it, read
       register to lane input, kept 3.86 ns at placement (``runs/route-27.rst``)

Row cycles are unchanged
at 28,169 (bench test=workload).

RTL freeze
----------

The RTL is frozen at commit 76d0f35, which carries the changes above. A later
change needs a reason from a report, a review or a failing test. The outline is fixed
with it, as a 3:2 core at 53% starting utilization of a measured cell area of
709,107 um2 (flops counted as scan flops, ABC buffers left out) and the six SRAMs
(559,083 um2). That area was measured before the mask change of the table above.
The frozen RTL measures 709,369 um2, which would give a core 0.48 um wider, at
53.0% either way.

The butterfly change of the table above came after the freeze, with its reason
from route-27. It adds 70 scan flops (4,877 in all) and about 4,500 um2, and
the outline, the pins and the macro placement stay as frozen, at 53.2%
starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - core
     - 1,894.08 x 1,262.52 um
   * - die, with margins of 10.08 um and 11.34 um
     - 1,914.24 x 1,285.20 um
   * - die_area_um2
     - 2,460,181.2
   * - W0/W1 gap
     - 324.8 um

``flow/floorplan.toml`` holds the core size, ``flow/floorplan.py`` prints the
size that the measured area gives beside it, and goals in ``signoff/sws.toml``
hold the die to these figures (R11 of the design review: the gap stays above
the 140 um minimum, so the floorplan keeps its arrangement).
