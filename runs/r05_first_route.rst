r05: frozen outline, clock trees and the first route
=====================================================

These runs take the placed design of r03 through the clock trees, global and detailed routing, at
8 threads. The RTL is that of commit 39b042b, which differs from d2f55bc only in a signal name.

Outline
-------

Placed on the outline sized from the synthesized cells, the standard cells and taps took
613,138 um2 (594,712 um2 of cells and 18,426 um2 of taps). At 45% of the free area this gives the
frozen outline of 2,311.04 by 1,768.00 um, with the notch from (1,155.52, 884.00) to the north-east
corner. Placement on it met clk_core by +0.245 ns.

Global route overflow
---------------------

The first global route on the frozen outline overflowed by 1,124 tracks, nearly all vertical, in
three places::

  Overflow: 1124 tracks on 643 gcell edges, 0 edges short of tracks.
  (x, y) in um   congestion
  1000-1200, 800-1000   654   corridor between the estimate block and the notch
  0-100,     800-1000   323   strip west of the estimate block

The macros block met1 to met4, so the only ways north past the lower estimate macros are the strip
west of the block (24 um including the halo), the 80 um column channel and the 96 um corridor by the
notch. Each lane's 64 estimate bits leave the read channel between its macros and run south to the
combining logic, which the placer put beside the element samples near the FIFO. The upper macros'
port-0 wires run north to the top strip. The placer had packed 2,360 flops of pilot_ls into the
corridor and the track update's registers into the west strip. The same run missed setup by
0.499 ns on a path whose launching flop drove a detoured 0.32 pF wire (slew 1.43 ns).

The fixes, one run each, judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - func_slow setup WNS (ns)
   * - None (first route)
     - 1,124
     - -0.499
   * - Corridor held to 25% density during global placement
     - 742
     - +0.163
   * - Corridor held to 10%
     - 116
     - +0.264
   * - West strip widened from 14 to 24 um of rows
     - 78
     - +0.277
   * - Placement density 0.55 in place of 0.60 (kept out)
     - 116
     - +0.039
   * - Pin-access reserve of met1 0.40 and met2 0.30, in place of 0.45 and 0.35
     - 5
     - +0.292

The density trial moved the overflow about without lowering it, and was taken back. The corridor's
blockage is lifted before legalization, because the taps under it are fixed and the legalizer counts
them as misplaced.

Clock trees
-----------

The tree builder reported that a 150 ps skew limit was used up by its own reserve for routing
(CTS-0911) and proposed about 426 ps, so the limit is 0.43 ns. clk_core has 3.66 to 3.85 ns of
insertion and 189 ps of skew at the slow corner, clk_fft 2.08 to 2.10 ns and 15 ps. The SRAM clock
pins sit 0.00 to +0.20 ns from the registers' mean. 133 hold buffers were added after the tree, and
163 more after global route.

Detailed route
--------------

The router converged in six iterations (1,363, 483, 136, 58, 34 and 0 markers) and cured 271
antenna violations with jumpers and 20 diodes. On the extracted wires at the end of the stage:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.843
     - +0.136
   * - func, ff_n40C_1v95
     - +4.416
     - -0.009 (one endpoint)
   * - shift, ss_100C_1v60
     - +5.487
     - +0.136
   * - shift, ff_n40C_1v95
     - +10.447
     - -0.009 (one endpoint)

0 router markers, 0 wiring faults and 0 antenna violations remain. The router also reported 299
markers inside cells, at fill or at blockages that it does not count (DRT-9916), which the sign-off
routing and DRC checks judge. These figures use the flow's own extraction rules, not sign-off's.
