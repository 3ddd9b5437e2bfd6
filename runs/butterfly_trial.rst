Butterfly lane trial synthesis
==============================

The butterfly lane (``sws_butterfly``) was synthesized alone, before the first full synthesis,
because its four 17x16 products make it the least certain entry of the size estimate (finding R9
of the design review). The lane was mapped with Yosys 0.69 onto the slow Liberty of the PDK
(``sg13g2_stdcell_slow_1p08V_125C.lib``) and timed with OpenSTA against a 6.99 ns clock. No
placement, wire load, clock tree or uncertainty was applied, so the slack figures are upper bounds.

Setup
-----

The synthesis script::

   read_liberty -lib sg13g2_stdcell_slow_1p08V_125C.lib
   read_slang rtl/sws_butterfly.sv rtl/sws_clock_gate.sv --top sws_butterfly
   synth -top sws_butterfly -flatten
   opt -purge
   dfflibmap -liberty sg13g2_stdcell_slow_1p08V_125C.lib -dont_use sg13g2_dfrbp_2
   opt
   setundef -zero
   abc -script <ORFS>/flow/scripts/abc_speed.script -liberty sg13g2_stdcell_slow_1p08V_125C.lib \
       -constr abc.constr -D 6990
   opt_clean -purge
   hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
   stat -liberty sg13g2_stdcell_slow_1p08V_125C.lib

``abc.constr`` holds ``set_driving_cell sg13g2_buf_4`` and ``set_load 6.0``, and the
``-dont_use`` list is the one of the ORFS platform configuration for the PDK. A second mapping
used the stock ``abc -liberty ... -D 6000`` script instead, to show the cell count without the
buffers and upsizing of the speed script. OpenSTA read the netlist, created ``clk`` at 6.99 ns
and reported the worst path into each pipeline register group with ``report_checks -to``.

First structure
---------------

The first version split each product by twiddle byte: the first multiplier stage formed
``d * w[7:0]`` with the Yosys multiplier, the second added ``d * w[15:8]`` to it, and the output
stage combined the four products, rounded and saturated. Every stage therefore ended in a
carry-propagate adder, and the first stage also held the 17-bit subtraction. Worst paths with the
speed script::

   stage ending at first register    -0.437   slack (VIOLATED)
   stage ending at second register   -0.314   slack (VIOLATED)
   stage ending at output register    0.434   slack (MET)

Booth recoding (``synth -booth``) brought the first two stages to -0.075 ns and -0.235 ns. A
variant that formed each part as one sum of two products (a Yosys ``$macc`` cell) was worse,
at -1.494 ns and -1.377 ns.

Fix
---

The products were rewritten as explicit partial-product rows reduced by a 19-row Wallace tree of
3:2 compressors, and the pipeline registers now hold carry-save pairs. The first stage reduces the
rows of the low twiddle byte to a 26-bit pair without a carry chain, with the multiplicands offset
by 2^16 so that every row is positive. The second stage adds the rows of the high byte, the low
pair and one correction term, which carries the offsets, the two's complement of the sign rows and
the rounding half. It keeps only the carry out of the 16 dropped bits. The output stage holds one
18-bit adder and the clamp. The inverse conjugation moved onto the differences (``b - a`` in
place of ``a - b``), which is exact in 17 bits. The lane stays bit-exact against the butterfly
formula on 22,990 vectors (corners, extreme twiddles, W64^16 in the inverse, random).

Results
-------

Speed script, worst path into each register group (arrival includes clock-to-output):

========================  ==============  ===========  ==============
structure                 first stage     second       output stage
========================  ==============  ===========  ==============
Yosys multipliers         -0.437 ns       -0.314 ns    +0.434 ns
same, Booth recoded       -0.075 ns       -0.235 ns    +0.066 ns
sum of products           -1.494 ns       -1.377 ns    +3.262 ns
carry-save (committed)    +1.590 ns       +2.841 ns    +2.157 ns
========================  ==============  ===========  ==============

The longest stage of the committed lane is the first (subtraction, row selection and six
compressor levels), 5.193 ns of arrival through 29 cells, against 6.783 ns required. A lane
holds 480 flip-flops and one clock gate.

=========================  =======  ===========  ================
mapping                    cells    area (um2)   sequential area
=========================  =======  ===========  ================
speed script, committed    10,605   124,812      23,515 (18.8%)
stock script, committed     8,018    98,520      23,515 (23.9%)
speed script, Booth first  13,118   150,404      24,935
stock script, Booth first   6,774    91,935      24,935
=========================  =======  ===========  ================

Consequences for the size estimate
----------------------------------

The specification estimates 6,000 cells a lane (section Units). The measured lane is 8,000 to 10,600
cells, 34% to 77% over, so two lanes add roughly 4,000 to 9,200 cells to the first full synthesis.
The area is closer to the estimate, because the lane is built from small cells (12 to 16 um2 a cell
against the block average of about 20 um2). At 98,500 to 124,800 um2 a lane is near the 120,000 um2
that 6,000 average cells stand for. The outline follows area, so the lane result alone does not move
it. The cell count does, through the choice of CORR_LANES, which is set after the first full
synthesis.

Not covered
-----------

The trial used ideal clocks, no wire parasitics and no setup uncertainty. Scan replacement of the
480 flip-flops, which adds area, was not run. The flip-flops map to ``sg13g2_dfrbpq_1`` with the
reset tied off, because the library has no flip-flop without reset. The fast corner and hold were
not checked.
