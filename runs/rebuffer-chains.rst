Rebuffer chains and the runs after route-3
==========================================

Route-4 to route-7 were stopped or failed before detailed routing. Each was judged after the tree
or at global route, as the flow settings record in ``flow/config.mk`` and the hook scripts.

Route-4: peak-unit denominator at capture
-----------------------------------------

The RTL of route-4 sums the fraction denominator at capture (specification, section RTL changes
after the first full run). Global routing then stopped with three overflows on Metal5 in the
input-bank channel, between I0 and I1::

    Metal5          557982         89666           16.07%             1 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

``flow/fastroute.tcl`` now derates Metal5 by 0.10 in place of 0.15. No later run overflowed.

Route-5: the designed trunk, and a chain of 37 buffers
------------------------------------------------------

Route-5 built the clock trunk of ``flow/clock_trunk.tcl`` (``runs/clock-tree.rst``) and met the
slow-corner setup everywhere after the tree except on one path, -0.627 ns into the peak unit::

     5    0.023    0.081    0.265    3.449 v rebuffer10106/X (sg13g2_buf_2)
     ...
     1    0.005    0.056    0.214    5.218 ^ rebuffer10104/X (sg13g2_buf_1)
     1    0.008    0.066    0.134    5.351 ^ rebuffer10103/X (sg13g2_buf_1)
     ...
     1    0.006    0.051    0.108    9.174 ^ rebuffer10057/X (sg13g2_buf_1)
                   0.109    0.000    9.464 v u_corr_feed.u_peak.fall[0][7]$_DFFE_PP_/D
                                    -0.627   slack (VIOLATED)

Timing repair had strung 37 ``sg13g2_buf_1`` of fanout 1 in a row, 5 to 50 um apart, which alone
cost 4 ns. The same pattern held the worst placed path of route-3 (20 buffers, 2.2 ns). The worst path of
route-4 after the tree (-0.70 ns) was not read before its database was overwritten.
In a separate session on the route-5 tree, removing the 43 chained cells and repairing again
gave +0.200 ns setup (the margin) and 0.172 ns hold at the slow corner, with no chain rebuilt.

Route-6 and route-7: removal inside the flow
--------------------------------------------

``flow/rebuffer_chains.tcl`` wraps the flow's timing repair. In route-7 (route-6 was stopped to
take the next RTL change) the repair after the tree ended at +0.063 ns with 176 chained cells;
after their removal the second repair rebuilt 99 of them and ended at -0.42 ns, and at global
route the removal crashed the router::

    [INFO FLW-0920] removing 176 chained rebuffer cells
    [INFO FLW-0921] 99 chained rebuffer cells left
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin
    Command terminated by signal 11

The wrapper now buffers the freed nets again by ``repair_design`` and runs the second timing
repair without rebuffering, so the chains are not rebuilt. At global route no chain is removed;
timing repair there skips rebuffering instead (``SETUP_MOVE_SEQUENCE`` in ``flow/fastroute.tcl``).

Route-8 and route-9: the refined removal
----------------------------------------

Route-8 ran the stock tree with the refined wrapper. After the tree it removed 140 chained cells,
and none was rebuilt::

    [INFO FLW-0920] removing 140 chained rebuffer cells
    [INFO FLW-0921] 0 chained rebuffer cells left

Its worst path was then a real one, -0.27 ns after the tree and -0.269 ns after repair at global
route, from the mask's inner select through its fanout tree (1.1 ns), the 16-bit negation and the
output select to the far bank W3::

    Startpoint: u_mask.output_inner$_DFF_PN0_
    Endpoint: u_bank_w3.access_write_data[41]$_DFF_P_
     3    0.072    1.116    0.484    7.809 ^ _105076_/Y (sg13g2_o21ai_1)
                                    -0.269   slack (VIOLATED)

Route-8 was stopped at the end of its global-route stage, and route-9 (the trunk with the refined
wrapper) while building its tree, to take the mask change of the specification's section RTL
changes after the first full run, which masks both candidates of the select before choosing one.
