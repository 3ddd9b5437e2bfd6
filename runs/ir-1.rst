IR drop at the chip grid's feed points (ir-1)
=============================================

Up to signoff-6 the static drop was computed with each supply net fed over the whole length of
every TopMetal1 pin, because ``power.sources`` was not set, so it understated the drop. Run ir-1
feeds the grid only where the chip's TopMetal2 straps cross the block's straps, with the chip grid
of the integration notes, section Chip grid: horizontal TopMetal2 straps 4.0 um wide at 75.6 um
for each net, VSS at y = 23.68 + 75.6 n and VDD at y = 61.48 + 75.6 n.

``scripts/feed_points.py`` reads the block's pins from the routed DEF of eco-2 and writes
``signoff/sws.sources.toml``, which ``signoff/sws.toml`` includes::

    # block straps: TopMetal1, vertical, 4 um wide, 75.6 um pitch for each net, VDD at x = 61.48 + 75.6 n (n = 0 to 24), VSS at x = 23.68 + 75.6 n (n = 0 to 24)
    # chip straps: TopMetal2, horizontal, 4 um wide, 75.6 um pitch for each net, VDD at y = 61.48 + 75.6 n (n = 0 to 16), VSS at y = 23.68 + 75.6 n (n = 0 to 16)
    # 427 feed points on VDD, 425 feed points on VSS

Two of the VDD points lie on the short VDD strap in the channel between W2 and W3. The run was
``signoff run signoff/sws.toml -D work=<eco-2 work folder> --only power,ir -j 4``. It simulated the
workload on the final netlist again and gave the same power as signoff-6::

    PASS  power        4 of 4 items passed, 122 s
    PASS  ir           2 of 2 items passed, 353 s
            note: static, with ideal supplies: VSS at the 425 points of power.sources; VDD at the 427 points of power.sources
    drop/VSS  0.099917 % (at most 3), 1.2 mV at clkbuf_3_4_0_clk_registers_nw_out (425.52, 949.169)
    drop/VDD  0.093583 % (at most 3), 1.12 mV at hold10858 (12.196, 929.564)

.. list-table::
   :header-rows: 1

   * - run
     - fed at
     - power (mW)
     - VDD drop
     - VSS drop
   * - signoff-6
     - every TopMetal1 pin shape, over its length
     - 66.08
     - 1.11 mV, 0.092%
     - 1.19 mV, 0.099%
   * - ir-1
     - 427 and 425 crossings with the chip grid
     - 66.08
     - 1.12 mV, 0.094%
     - 1.20 mV, 0.100%

The feed points add about 0.01 mV. The straps are not what limits the drop: the Metal1 rails
carry each cell's current to the nearest via stack under a strap, over half a strap pitch
(37.8 um), and over up to 51 um west of the first VDD strap, where the VDD hot spot lies
(input-stream hold cells at x = 12 to 25 um, y = 930 um, just south of W0). The VSS hot spot is at
the clock buffers of the north-west quadrant along the pin edge of W0 (x = 372 to 426 um,
y = 949 um). The worst drop, 0.100% of 1.2 V, is 3.3% of the 3% limit.

Not checked: the drop was computed at the typical corner (1.2 V), the sign-off default, and with
ideal supplies at the crossings, so the chip grid's own drop and the TopVia2 resistance are left
out. A chip grid sparser than the one assumed was not run.
