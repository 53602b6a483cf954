r20: the new base of release 2.0, judged at global route
==========================================================

These runs take the RTL of release 2.0 (commit b35271e: 41,621 synthesized cells against 43,858 for
release 1.1, 74 clock gates against 16) through release 1.0's flow and judge each change of the
floorplan at the last global route before detailed routing, with release 1.0's layer adjustments
(met1 0.40, met2 0.30, met3 and met4 0.1) unchanged. Each ran from the floorplan in a folder of its
own, at 4 or 8 threads; a run's placement was seen to be the same at both. The overflow is the
router's count at the end of the global route stage, after its repairs and the antenna diodes; the
slack is the flow's estimate at ss there. Where the overflow lay comes from the stage's congestion
report, summed over 100 um squares.

What crossed the estimate block
-------------------------------

The flow of release 1.0 on the release 1.1 RTL overflowed 1,258 tracks, on the new RTL 226 (run A).
Most of it was vertical, in the strip west of the estimate block, and horizontal, in the strip south of
lane 0's accumulator pair. The route guides of run E gave the nets that cross the lower estimate
macros' mid-height (y = 1,050 um): 104 in the west strip, 140 in the column channel and 199 in the
corridor by the notch, 443 in all, where the macros' own pins need about 280 (the specification's
release 2.0 table). Tracing them to their ends found logic on both sides of the block: gates and
inverters of the lanes' datapath in the read channels and the corridor, est_track's registers in the
top and west strips, 305 repair buffers in the corridor north of y = 1,000 um. In the south strip
of run F, out_stream's registers and read logic had spread from the demapper port under lane 0's
accumulator macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each on the one before unless named)
     - Overflow (tracks)
     - Where
     - Setup (ns)
   * - A
     - release 1.0's floorplan on the new RTL
     - 226
     - west strip, south strip by the demapper port
     - +0.199
   * - B
     - A with the west strip 40 um (24)
     - 2,805 at the first route
     - corridor, which lost 16 um
     - stopped
   * - C
     - A with the west strip 48 um
     - 758
     - corridor
     - +0.140
   * - D
     - A with the west strip 30, column channel 54, south strip 54 um
     - 1,095 at the first route
     - west strip
     - stopped
   * - E
     - A with the south strip 54 um (40)
     - 163
     - west strip, column channel
     - +0.017
   * - F
     - E with soft blockages over the corridor and the top strip
     - 693
     - south strip (out_stream spread into it)
     - -0.276
   * - G
     - F with soft blockages over the strips south of the accumulator pairs
     - 788
     - west strip, column channel
     - +0.175
   * - H
     - G with the read channels blocked but for the 128 read registers, placed by their read pins
     - 256; 291 nets crossing at y = 1,050 um
     - scattered over the logic strip, horizontal
     - +0.135
   * - J
     - H with the read channel 40 um (60) and the south strip 40 um again
     - 71
     - west end of the logic strip, above lane 0's accumulator pair
     - -0.060 (+0.070 after the ECO)
   * - K
     - J with the west end held to 40% density in global placement
     - 145
     - the same
     - +0.110
   * - N
     - J with soft blockages over the rows between the outer accumulator macros and the core's edges
     - 151
     - horizontal, logic strip above lane 0's accumulator pair
     - +0.071
   * - P1
     - N with placement density 0.55 (0.60)
     - 58
     - horizontal, scattered over the logic strip
     - +0.183
   * - P2
     - N with the south strip 30 um
     - 332
     - west strip
     - +0.166
   * - P3
     - N with placement density 0.50
     - 39
     - horizontal, scattered
     - -0.174
   * - P4
     - N with placement density 0.52
     - 117
     - horizontal, scattered
     - +0.081

Run I repeated H with the placer's routability mode named; the log and the layout were the same as
H's, since the placer runs that mode unasked. A run with the router's rounds fixed at 200 in place of
its early end stopped after the same six rounds and left 56 tracks. Run P1's settings (commit 28afe1d)
are the base of release 2.0. Sign-off's frozen check then found the 20 west pins 10.2 um higher than
release 1.1's, since they were centred between the accumulator row and the lower estimate macros,
which the narrower read channel moved up; the floorplan now centres them as with the 60 um channel
(commit ce56f21), and on that base the last global route leaves 54 tracks on 53 gcell edges, all
horizontal, scattered over the strip between the macro rows, which holds the logic now that the
channels hold none (setup +0.162 ns there, +0.116 ns after the routed ECO). The placement spreads it at 0.55, and at 0.50 it left 39 tracks with a
setup miss of 0.17 ns at the global route. Detailed routing of every run that got there ended with 0
markers. The overflow target stays open in ``signoff/pending``.

Clock trees
-----------

The tree builder's insertion moved with the placement: clk_core's mean register insertion at ss
came out between 3.94 and 4.48 ns at the tree stage over these runs, against release 1.1's 4.174 ns
routed (r18). The tree stage adds root cells where the mean falls short of that reference less the
0.148 ns that routing added in release 1.0 (4.026 ns at its tree stage); on run H that added one
clkbuf_16 and the routed mean came out 0.125 ns over, so routing's rise is not a constant. On the base
(commit ce56f21) the tree stage read 4.098 ns and added no cell, and the clock check of the routed
layout gave 4.222 ns at ss and 1.660 ns at ff (+0.048 and +0.007 ns against release 1.1), clk_fft
2.152 and 0.842 ns (-0.038 and -0.015 ns), and a spread of 0.251 ns at ss.

* A tree without 16x buffers (CTS_BUFFERS of clkbuf_4 and clkbuf_8) put clk_core's insertion at 4.83
  to 5.02 ns at the tree stage, 0.86 ns over the aim, and was dropped before routing. The 507 clkbuf_16
  of run J's tree drew 7.1 of its 9.4 mW.
* A skew limit of 0.25 ns built the same tree as 0.43; 0.15 ns built one 0.07 ns later at ss.
* Sink clusters of at most 32 pins and 100 um made 1,089 buffers in place of 643, 0.06 ns later.
* With the spare flops hung on the nearest of the ungated tree's 12 leaves after the tree was built,
  port registers on those leaves came 0.33 ns late and the spread was 0.755 ns; the spares stay on the
  tree as it is built, and the clock check leaves the 48 recorded spare flops out of the spread and the
  mean: on run J they were the 8 latest sinks, 30 to 60 ps beyond the last working register.

Power
-----

Sign-off's power check alone (``signoff run --only power``) on run J's final layout read 67.7 mW
against release 1.1's 88.1 mW, 34.2 mW of it outside the macros against 39.3 mW (power report against
run r18)::

  Flip-flops on the free clock       1,895  6.53 mW   ->    185  0.70 mW
  Flip-flops behind a clock gate     7,028  9.42 mW   ->  8,734 10.13 mW
  Clock gates                           16  0.06 mW   ->     74  0.31 mW
  Clock tree buffers and inverters     797  9.88 mW   ->    824  9.41 mW
  Repair buffers of the flow        18,182  7.69 mW   -> 16,106  7.69 mW
  SRAM macros, Liberty (estimate)        8 24.79 mW   ->      8  9.47 mW

out_stream's flops fell from 3.59 to 0.23 mW, phase_acc's from 1.63 to 0.15 mW and elem_seq's from
0.98 to 0.70 mW. The lanes' 1,522 flops stayed at 5.9 mW: their row gates follow the valid stream,
which is high in about 94% of the workload's cycles, so the lanes clock nearly every cycle either way.
A routed ECO with ``repair_timing -recover_power 100`` before the repair on extracted wires sized no
cell down (its table shows no change), so it was dropped. On the base of commit 755e78f a hold margin
of 0.05 ns in place of 0.1 ns in the flow's repairs took the power outside the macros from 32.94 to
32.75 mW (sign-off's power check alone), with sign-off's hold slack down to +0.077 ns, and was not
taken. The plan's bar of 31.5 mW outside the macros
stays open in ``signoff/pending``; sign-off's power_mw goal of 70 mW is met.
