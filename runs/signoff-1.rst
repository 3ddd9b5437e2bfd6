First sign-off of the routed layout
===================================

``signoff run signoff/sws.toml -j 8 --out build/signoff/sws --record`` was run on route-1
(``6_final.odb`` and ``6_final.gds`` of the base variant) with every check, in both modes, at the
slow, typical and fast corners. The verdict and each check's key figure:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - key figure or cause
   * - lock, design, size, bench, coverage, mutants, gatesim
     - PASS
     - bench row cycles 28,169 with 2 lanes
   * - equiv
     - PASS
     - final netlist equal to the synthesized one (scan_en and scan_mode at 0)
   * - rtl
     - FAIL
     - 12 sequencer registers differ from the RTL's next state
   * - structure
     - FAIL
     - constant ``m_axis_tdata[63:62]``; undriven ``input5621.A`` and ``input5629.A``; two drivers on ``scan_in[0]`` and ``scan_in[8]``
   * - crossings
     - FAIL
     - 28 crossings with no ``[[crossing]]`` entry
   * - placement, macros, grid, routing, antenna
     - PASS
     - no router marker, no open or short, no antenna violation
   * - power, ir
     - PASS
     - 0.07% drop on VDD and 0.06% on VSS, fed over every TopMetal1 pin
   * - lvs
     - PASS
     - SRAMs as black boxes
   * - drc
     - not finished
     - no marker in the main deck (front end, back end, wells) or in five of the six parts of the extra rules; part 4 was still running after 61 minutes when this record was written
   * - corners, parasitics, constrained, clocks, exceptions, sdc
     - PASS
     -
   * - electrical
     - FAIL
     - 92 pins over the slew limit (worst 4.157 ns at ``_106337_/A``, limit 2.507 ns); 9 pins over their capacitance limit (worst 77.84 fF at ``u_bank_w1.u_sram.memory/A_DOUT[34]``)
   * - slack
     - FAIL
     - setup -2.558 ns (func, slow); hold -0.200 ns (slow) and -0.127 ns (fast) at SRAM ``A_DIN``; recovery -2.176 ns (shift, slow)
   * - goals, record
     - not finished
     - they report at the end of the run, which had not ended

Timing
------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ns)
     - setup TNS (ns)
     - setup misses
     - hold WNS (ns)
     - hold misses
   * - func, slow
     - -2.558
     - -131.4
     - 239
     - -0.200
     - 14
   * - func, typical
     - met
     -
     -
     - -0.144
     - 22
   * - func, fast
     - met
     -
     -
     - -0.127
     - 69
   * - shift, slow
     - -2.176 (recovery)
     - -234.1
     - 313
     - -0.200
     - 14
   * - shift, fast
     - met
     -
     -
     - -0.127
     - 69

The worst setup path runs from the input stream's skid register to the I0 write-data register in
the channel, through three ``sg13g2_buf_1`` fanout stages and a ``sg13g2_nor2_1`` that drives
193 fF of wire from the band through the W0/W1 gap::

    Startpoint: u_in_stream.skid_valid$_DFF_PN0_
    Endpoint: u_bank_i0.access_write_data[3]$_SDFF_PN0_
         7  228.5800    1.1694    1.1880    8.0914 v fanout5882/X (sg13g2_buf_1)
         8  102.6508    0.5301    0.7455    8.8368 v fanout5881/X (sg13g2_buf_1)
         1  193.3225    2.4506    2.1113   10.9482 ^ _106373_/Y (sg13g2_nor2_1)
                                          -2.5582   slack (VIOLATED)

The worst hold path ends at an SRAM data input, whose clock pin is reached 0.35 ns after the
launching register, through ten balancing buffers::

    Startpoint: u_bank_w1.access_write_data[63]$_DFF_P_
    Endpoint: u_bank_w1.u_sram.memory
         1   24.9854    0.0750    0.3109    1.5273 ^ hold9819/X (sg13g2_dlygate4sd3_1)
                        0.0502    0.0051    1.6234 ^ u_bank_w1.u_sram.memory/A_DIN[63]
                        0.0154    0.0006    1.3888 ^ u_bank_w1.u_sram.memory/A_CLK
                                  0.3745    1.7506   library hold time
                                           -0.1272   slack (VIOLATED)

In shift mode the reset pin reaches every register through the scan-mode multiplexer and a tree
of ``sg13g2_buf_1`` (fanout up to 12), 5.7 ns from the pin to ``RESET_B``, against the SDC's bound
of 6.99 ns counted from the mean clock arrival (2.65 ns). The flow never times that path, because
its SDC holds ``scan_mode`` at 0.

Route-2, timing alone
---------------------

``signoff run signoff/sws.toml -D variant=grtrepair --only timing,routing,antenna -j 4 --out
build/signoff/sws-route2`` ran the same checks on route-2, which repairs on global-route
parasitics. Routing and antennas pass there too, and every timing figure improves, but none of
the misses clears:

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup WNS, func slow (ns)
     - -2.558
     - -2.088
   * - setup TNS, func slow (ns)
     - -131.4
     - -83.73
   * - setup misses
     - 239
     - 173
   * - hold WNS, slow (ns)
     - -0.200
     - -0.042
   * - hold WNS, fast (ns)
     - -0.127
     - -0.072
   * - hold misses, fast
     - 69
     - 46
   * - recovery WNS, shift slow (ns)
     - -2.176
     - -2.191
   * - slew misses, slow
     - 92
     - 83
   * - capacitance misses, slow
     - 9
     - 11

SRAM pins
---------

Sign-off's parasitics were read again by ``flow/sram_pin_report.tcl`` (functional mode), which
gives the load on every ``A_DOUT`` pin of I0 and I1 and the hold slack at every SRAM input.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - I0 ``A_DOUT``, worst load (limit 64 fF)
     - 76.01 fF at ``A_DOUT[10]``, 1 pin over
     - 60.98 fF at ``A_DOUT[10]``
   * - I1 ``A_DOUT``, worst load
     - 46.33 fF at ``A_DOUT[61]``
     - 37.66 fF at ``A_DOUT[61]``
   * - I0 inputs, worst hold
     - 0.060 ns
     - -0.003 ns (1 pin)
   * - I1 inputs, worst hold
     - 0.138 ns
     - 0.033 ns
   * - W0 inputs, worst hold
     - 0.095 ns
     - -0.029 ns (2 pins)
   * - W1 inputs, worst hold
     - -0.200 ns (11 pins)
     - -0.127 ns (24 pins)
   * - W2 inputs, worst hold
     - -0.056 ns (3 pins)
     - -0.077 ns (13 pins)
   * - W3 inputs, worst hold
     - 0.133 ns
     - 0.002 ns

``A_DOUT[10]`` of I0 drives a ``sg13g2_buf_4`` (``wire8260``) 300 um east of the pin, so its read
register is not at the pin. The other I0 and I1 pins meet the limit.

Clock tree
----------

``clocks`` passes. Insertion delay at the slow corner, measured after the tree, is 3.17 ns against
the specification's 2.7 ns, and skew 0.43 ns (see the clock tree record).

Not checked
-----------

The verdict of this run was not in when this record was written, because DRC with the extra rules
was still running. Its last line and ``report.json`` are in ``build/signoff/sws``, and the run
writes ``runs/signoff.csv`` when it ends.

The drop figures come from a grid fed over every TopMetal1 pin shape, not at the points where
the chip's TopMetal2 straps will land, so they understate the drop (``power.sources`` is not set).
