Views of release 1.0.1
======================

Run views-1 is ``make -j 12 views``, ``make views-commit`` and ``make -j 4 check-views
check-views-selftest`` at commit 2564ad4 on route-22's final database and sign-off extraction.
The layout is that of release 1.0, so only the view stages ran.

The Liberty views of release 1.0 came from ``write_timing_model``, which leaves out the
constraints' derates, writes the supplies as plain inputs and gives scalar setup and hold at an
unstated transition. They asked up to 310 ps less setup and 173 ps less hold at slow than the
block needs. ``flow/liberty_view.py`` now writes the views from the block's own port timing, taken
by ``scripts/port_timing.tcl`` with the derates at each point of the tables, one session for each
data transition and load, and the four clock transitions within it. A changed load reaches the
timer only after the parasitics are read again (a second point in one session read 20 ps low
otherwise), so each session keeps one load.

OpenSTA keeps only the first of two ``rising_edge`` arcs between the same pins that no mode or
condition tells apart. With the late and the early clock-to-output in two such arcs, a wrapper
around the view read ``m_axis_tvalid`` at 3.13 ns for both setup and hold. With the arcs in the
modes ``late`` and ``early`` of one mode definition, it read 3.13 ns late and 2.79 ns early, as the
block has them (0.15 ns clock transition, 25 fF). Timed with ideal clocks, OpenSTA takes the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs out of the path again as a macro clock
tree delay, so the chip must use propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.0 views (route-22)
     - release 1.0.1 views (views-1)
   * - derates
     - left out, up to 310 ps of setup and 173 ps of hold short at slow
     - in every arc, within 5.2 ps of the block's derated timing
   * - supplies
     - VDD and VSS as inputs of 0 pF
     - ``pg_pin`` with ``voltage_map``, related supplies on 162 signal pins
   * - arc indices
     - setup and hold scalar, clock to output over load
     - 4 clock by 7 data transitions, 4 clock transitions by 7 loads
   * - limits
     - none
     - ``max_transition`` 1.0 ns (data), 0.5 ns (clocks); ``max_capacitance``
       0.117 to 0.300 pF at slow, 0.300 pF at fast
   * - leakage
     - none
     - 69.33 uW (slow, ``func``), 32.43 uW (fast, ``func``)
   * - LEF antenna data
     - none
     - on 162 signal pins
   * - LEF obstructions
     - whole die on Metal1 to TopMetal1, pins included
     - cut back around 313 pin shapes by the layer's spacing

``make check-views``, slow corner in ``func`` (the other three views alike)::

    PASS lef antenna gate area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 1.4508 um2 on Metal2 (clk)
    PASS lef antenna diffusion area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 2.0154 um2 on Metal2 (ring_rst_n)
    PASS lef antenna partial metal area of 162 signal pins on the database's layers, within 0.5 % or 0.01 um2 of the database's, largest 181.6256 um2 on Metal4 (scan_out[1])
    PASS lef obstruction clearance: 313 pin shapes, each at least the layer's spacing from every obstruction (Metal2 0.21 um, Metal3 0.21 um, TopMetal1 1.64 um)
    PASS liberty func slow_1p08V_125C: supplies VDD primary power at 1.08 V and VSS primary ground at 0.0 V, each of 162 signal pins related to both
    PASS liberty func slow_1p08V_125C: leakage 69.329 uW in the view, 69.329 uW in the block's final layout (within 0.5%), 1 leakage_power group related to VDD
    PASS liberty func slow_1p08V_125C: max_transition on each input and max_capacitance on each output within the tables; at them the block has 0 transition and 0 capacitance violations, and every output stays within 1.0 ns
    PASS liberty func slow_1p08V_125C: setup at 0.15/0.08/0.025 and limits, 320 figures (rise and fall apart) within 10 ps of the block's derated timing, worst +2.6 ps (setup scan_in[8] fall at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: hold at 0.15/0.08/0.025 and limits, 316 figures (rise and fall apart) within 10 ps of the block's derated timing, worst -3.0 ps (hold scan_in[8] fall at 0.15/0.08/0.025)
    PASS liberty func slow_1p08V_125C: clock-to-output at 0.15/0.08/0.025 and limits, 600 figures (rise and fall apart) within 10 ps of the block's derated timing, worst -5.2 ps (output_max m_axis_tdata[58] fall at 0.15/0.08/0.025)
    PASS views: 0 failures

Each self-test case failed on its own item: a pin moved to another edge, a LEF without its 1,264
antenna statements, the Metal3 obstruction over the whole die again, a setup table 0.1 ns off,
OpenSTA's own model without the derates (which also fails on the supplies, leakage, modes and
limits), and VDD written as an input pin::

    FAIL liberty func slow_1p08V_125C: setup setup m_axis_tready rise to clk at 0.15/0.08/0.025: the view reads 0.2790 ns, the block 0.4516 ns (u_out_stream.m_axis_tdata[36]$_DFFE_PP_/D)
    FAIL liberty func slow_1p08V_125C: setup setup ring_rst_n rise to ring_clk at 0.15/0.08/0.025: the view reads 1.2878 ns, the block 1.1867 ns (u_ring_reset_sync.second_stage$_DFF_PN0_/RESET_B)
    FAIL liberty func slow_1p08V_125C: supplies power pins VSS, the database's VDD VSS; supplies written as signal pins: VDD; 1 signal pins without VDD and VSS as related supplies (VDD)

Not checked here: another timer's reading of the mode definition, and the views in a chip-level
run. The transition of the two tied outputs ``m_axis_tdata[63:62]`` is not stated, since they
have no arc.
