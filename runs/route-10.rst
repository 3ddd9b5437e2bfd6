Frozen RTL to GDS, and the ECO stage
====================================

Route-10 and route-11 carry the frozen RTL (commit 76d0f35), the outline fixed with it, the
refined rebuffer-chain removal and global-route repair without rebuffering
(``runs/rebuffer-chains.rst``). Route-10 builds the designed clock trunk, route-11 the stock
tree. Both reached GDS with no overflow, no router marker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (trunk)
     - route-11 (stock tree)
   * - setup after the tree (ns)
     - 0.13 (78 chained cells removed)
     - 0.09 (21 chained cells removed)
   * - setup at global route, after repair (ns)
     - 0.036
     - 0.027
   * - setup after routing, flow's extraction (ns)
     - -0.40 (TNS -0.65)
     - -0.51 (TNS -1.51)
   * - setup, sign-off (signoff-3, signoff-4) (ns)
     - -0.909, 36 endpoints
     - -1.002, 47 endpoints
   * - hold, sign-off (ns)
     - 0.029
     - 0.034
   * - slew misses, sign-off
     - 10 (ring registers, 2.855 ns)
     - 6
   * - load misses, sign-off
     - 1 (I0 ``A_DOUT[20]``, 64.89 fF)
     - 0
   * - clock fanout misses
     - 2 (``clk_west``, ``clk_east``, 9 loads)
     - 0
   * - rtl, crossings, structure
     - pass
     - pass

Both worst paths are high-fanout select nets that routing made longer than global routing
estimated, through trees of ``sg13g2_buf_1``::

    Startpoint: u_sequencer.early_load[3]$_DFF_PN0_           (route-10)
    Endpoint: u_bank_w1.access_write_data[26]$_DFF_P_
    Startpoint: u_in_stream.write_valid$_DFF_PN0_             (route-11)
    Endpoint: u_bank_i0.access_write_data[42]$_SDFF_PN0_

Repair at global route without rebuffering could only resize, and left those trees as they
were. Route-12 (the trunk with rebuffering at global route) reached +0.101 ns after repair at
global route, and was stopped in detailed routing for lack of time; its routed figures are not
known. The trunk was kept, because it routed better than the stock tree and is the structure of
the specification, section Clock tree.

ECO
---

``make eco`` extracts the finished layout with sign-off (``--only parasitics``) and runs
``flow/eco.tcl`` on it: ``repair_design`` on the extracted parasitics, a buffer for each clock pin
over 170 ps at the slow corner and for each clock net over the fanout limit, setup and hold
repair, then incremental global and detailed routing with antenna repair, fill and the flow's
final report and GDS. eco-1 was one round on route-10::

    eco before: setup_wns_ns -0.909 setup_tns_ns -8.992 setup_endpoints 37 hold_wns_ns 0.029 ...
    eco changes: cells_added 10 cells_resized 33 cells_moved 0 clock_buffers 0 fanout_buffers 2 nets_rerouted 137

Its sign-off (signoff-5) cleared the clock fanout misses and most of the setup misses, but not
the ring slew or the A_DOUT load, which ``repair_design`` could not rebuffer on extracted
parasitics (RSZ-0075):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (route-10)
     - signoff-5 (eco-1)
   * - setup (ns)
     - -0.909, 36 endpoints, TNS -8.94
     - -0.229, 12 endpoints, TNS -0.960
   * - worst setup path
     - ``early_load[3]`` to W1 write data
     - ``u_butterfly0.top[16]`` to W0 write data
   * - hold (ns)
     - 0.029
     - 0.036 (fast), 0.086 (slow)
   * - slew misses
     - 10
     - 9
   * - load misses
     - 1 (64.89 fF)
     - 1 (64.89 fF)
   * - clock fanout misses
     - 2
     - 0
   * - SRAM input hold, worst
     - not read
     - 0.036 ns fast (W0 ``A_DIN[58]``), 0.086 ns slow
   * - I0 and I1 ``A_DOUT`` load, worst (slow)
     - 64.89 fF
     - 64.89 fF (I0 ``A_DOUT[20]``); I1 59.98 fF
   * - power, workload run
     - 66.03 mW
     - 66.08 mW (clock 30.52 mW)
   * - DRC, LVS, routing, antenna, IR drop
     - pass
     - pass (IR drop 0.099%)

eco-2 runs the final ``flow/eco.tcl`` on route-10. It also puts a buffer halfway along each
two-pin net still over the slew limit after ``repair_design``, and one at each SRAM output within a
tenth of its load limit::

    eco changes: cells_added 18 cells_resized 33 cells_moved 0 clock_buffers 0 fanout_buffers 2 wire_buffers 8 nets_rerouted 153

A second round on sign-off's extraction of eco-2 stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_105791_/Y' and net '_030702_' at grid (759600, 738000): found route to 1 pins, expected 3

so ``make eco`` runs one round. eco-2 was made as the first round of that attempt (variant
``eco1``) and copied to the variant ``eco``, which a single round reproduces; its GDS and picture
were then written for ``eco``.

Its sign-off (signoff-6, ``signoff run signoff/sws.toml --record``) passes every check but
setup, once the rows of ``signoff/pending`` that no longer fail are removed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (eco-1)
     - signoff-6 (eco-2)
   * - setup (ns)
     - -0.229, 12 endpoints, TNS -0.960
     - -0.234, 13 endpoints, TNS -1.327
   * - hold, fast and slow (ns)
     - 0.036, 0.086
     - 0.027, 0.088
   * - slew and load misses
     - 9 and 1
     - 0 and 0
   * - I0 and I1 ``A_DOUT`` load, worst (slow)
     - 64.89 fF
     - 56.75 fF (I1)
   * - SRAM input hold, worst (fast)
     - 0.036 ns
     - 0.031 ns (W0 ``A_DIN[58]``)
   * - placed cells, cell area
     - 58,097, 871,003 um2
     - 58,105, 871,119 um2
   * - power, clock power, IR drop
     - 66.08 mW, 30.52 mW, 0.099%
     - 66.08 mW, 30.52 mW, 0.099%
   * - rtl, gatesim, equiv, crossings, structure, DRC, LVS, routing, antenna, goals
     - pass
     - pass

The remaining setup misses run from the butterfly output registers to the W0 write registers::

    Startpoint: u_butterfly0.top[16]$_DFF_P_
    Endpoint: u_bank_w0.access_write_data[7]$_DFF_P_
                                    -0.234   slack (VIOLATED)

They were met before the ECO (the worst path of route-10 was the load-pass select) and were
lengthened by its rerouting. The own checks pass on eco-2: the scan shift through all nine chains,
the four-state simulation, and the hold-enable, twiddle and reference-sample paths (0.746, 3.152
and 4.768 ns setup at slow, 0.630, 0.289 and 0.229 ns hold at fast). The clock insertion delay
check fails by 14 ps on route-10.
