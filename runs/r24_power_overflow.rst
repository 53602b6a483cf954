r24: the power outside the macros and the last overflow, judged on trial layouts
================================================================================

Run r23 signed off release 2.0 with two of its targets missed: the power of all but the macros
(32.94 mW against the plan's 31.5 mW) and the overflow at the last global route before detailed
routing (91 tracks, with release 1.0's layer adjustments). These runs find the causes and judge each
change on a layout of its own. A run named "trial" went from synthesis to the final stage in a folder
of its own and was judged with sign-off's power, slack and clock checks (``signoff run --only
power,slack,clocks``) and the project's clock check; the others stopped at the global-route stage. The
overflow is the router's figure at the last global route before detailed routing (``make
check-overflow`` reads it since commit b47ca23); the setup slack is the flow's estimate at ss there.
Runs at 4 threads are marked; the others ran at the flow's 8, and run Z3's layout at 8 threads was
rebuilt in the working tree bit for bit (same global-route DEF), so the flow repeats exactly at a
given thread count.

Where the power went
--------------------

Sign-off's per-instance table of r23 (``power/instances.tsv``) with the activity that its
simulation of the workload gave to each pin showed where clock power bought nothing: the pilot sums'
2,304 flops hung on pilot_ls's unit gate, which the workload opens in 21.5% of the cycles for every
pilot beat, while each sum entry loads once a pilot (the add stage's valid is high in 6.7% of the
cycles) and their outputs toggled in 0.05% of the cycles. They drew 1.58 mW, a flop clocked in every
cycle about 3 uW. In each lane, both registers of an estimate pair and of an accumulator pair loaded
on every valid pair although only the macro that the pair read had new data: 256 flops at about
3.3 uW each.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL or flow change
     - Sign-off power (mW)
     - All but the macros (mW)
     - Overflow (tracks)
     - Clock check
   * - r23
     - release 2.0 as signed off
     - 66.42
     - 32.94
     - 91
     - passes
   * - Q (trial)
     - a clock gate for each of the 48 sum entries, and the lanes' bank gates
     - 63.84
     - 30.36
     - 35, nearly all on the 48 gated trees' clock nets over the sums
     - fails: clk_core spread 0.328 ns at ss (limit 0.3), the sums behind their gates up to 0.19 ns late
   * - R (trial)
     - Q with one gate for each bank and group of six places (8 gates), commit 21e4ce2
     - 62.93
     - 29.46
     - 12, 7 of them at the mouth of the column channel under lane 0's lower estimate macro
     - fails: clk_core mean insertion -0.106 ns (the tree stage aimed 0.148 ns under the reference,
       reached 3.988 ns and routing added 0.080), clk_fft +0.155 ns (its tree came out 8 levels deep)

Run R's RTL is the one that was kept (commit 21e4ce2): pilot_ls's 2,938 flops dropped from 1.83 mW to
0.33 mW (the 2,304 sums among them from 1.58 mW to 0.08 mW) and the clock tree from 8.69 to
7.45 mW. Its two clock misses come from the tree's
variation between layouts, which the tree stage could not foresee: see below.

The last overflow
-----------------

Run R's remaining overflow lay where the words read from lane 0's estimate macros leave the column
channel and turn west into the strip under the lower estimate macro (7 tracks in two rows of gcells),
and one track at a time on gcell edges over the pilot sums, whose capacity the via stacks of the
met4 straps and the flops' own metal lower to 11 to 14 tracks, against 16 to 21 elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (on run R's RTL)
     - Overflow (tracks)
     - Setup at global route (ns)
   * - S (4 threads)
     - routability-driven placement at the router's adjustments, target 1.0
     - 15
     - +0.269
   * - U (4 threads)
     - placement density 0.50 (0.55)
     - 17
     - +0.184
   * - V (4 threads)
     - soft blockage over the rows before the column channel's mouth, 30 um deep, 120 um either side
     - 8, none at the mouth
     - +0.265
   * - W (4 threads)
     - V with the met4 straps 54.28 um apart (27.14 um)
     - 1
     - +0.240
   * - c1 (trial)
     - V and W, with the clock trim of the routed ECO (below)
     - 4, over the pilot sums
     - +0.204
   * - X
     - c1 with nets routed by congestion alone (``-critical_nets_percentage 0``)
     - 2
     - +0.232
   * - Y
     - X with the met4 straps 81.42 um apart
     - 9
     - +0.094
   * - Z1
     - X with placement density 0.52
     - 397: a setup miss at global route (-0.726 ns) had repair resize 9,056 cells
     - +0.183
   * - Z2
     - X with routability-driven placement, target 0.85
     - 2
     - +0.273
   * - Z3
     - X with routability-driven placement, target 0.80
     - 0 (2 at the first route, 1 after the repairs)
     - +0.201
   * - Z4
     - Z2 routed by slack as before
     - 2
     - +0.250
   * - Z5, Z6
     - Z3 with setup repair only, or with few cells sized, at global route
     - 0, 0
     - +0.201, +0.198

Run Z3's settings were kept (commit b3eb352). The layout repeats exactly at a thread count: the
working tree's build of Z3's settings gave the same global-route DEF, byte for byte. It does not hold
across netlists, however small the change: the pilot sums as a packed array (commit 2236039)
changed only register names, and the same settings then left 2 tracks (trial c3), both on clock trunks
running north in the column channel between the estimate macros, where clocks have met4 alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup at global route (ns)
   * - c3 (trial)
     - Z3's settings on the packed pilot sums
     - 2, vertical, clock trunks in the column channel
     - +0.126
   * - G1
     - c3 with 200 rounds on each incremental route, or four more incremental sessions after the last
     - 2 (the incremental router's three passes run only where nets changed)
     - +0.126
   * - G2, c4 (trial)
     - c3 with no non-default rule on the clock nets (the tree builder's default puts the upper half of
       the levels at double spacing); tree unchanged (same latency and skew)
     - 0 at all three routes of the stage; 0 at the routed ECO's incremental routes
     - +0.174

Trial c4 is commit b3eb352's layout: sign-off power 63.73 mW, 30.25 mW outside the macros (clock tree
1,029 cells and 8.14 mW, repair buffers 15,815 and 7.11 mW), setup +0.203 ns, hold +0.126 ns, wire
2.62 m, and the clock check's clk_core mean 4.183 ns at ss (+0.009) and 1.653 ns at ff (+0.000),
clk_fft 2.149 ns (-0.041) and 0.842 ns (-0.015), spread 0.261 ns. The power outside the macros moved
by 0.8 mW between trials of the same RTL (29.46 mW in R, 30.25 mW in c4), with the clock tree's size.

Two tries on the router alone changed nothing: 200 rounds on the full
route (in place of 50) left the same 144 tracks on r23's layout, and incremental sessions that moved
the drivers of the crowded nets by a site took 4 tracks to 3 and then stayed there, so they were
stopped.

The met4 straps at 54.28 um leave the met5 straps, whose ends are the supply pins, at 27.2 um. Trial c1
read a static IR drop of 0.18% (3.18 mV) on that grid, against 0.17% in r23 with the straps at
27.14 um: the drop lies along the met5 straps of the south arm.

The clock trim
--------------

The tree stage aimed clk_core's mean register insertion at ss at the reference less a fixed rise for
routing (0.148 ns), and had only coarse steps to reach it (one clock buffer at the root). Routing and
extraction added 0.080 to 0.083 ns in r23 and run R, 0.083 to 0.223 ns in r20, so a tree that the
root cells left under its aim landed out of the window, and clk_fft had no trim at all. The tree stage
now aims under the reference by the largest rise seen (0.223 ns), and the routed ECO trims each
clock's root to its reference on wires extracted with sign-off's slow rules, each trial cell judged by
the change that it brings on placement estimates. Trial c1: the tree stage left clk_core at 3.988 ns
extracted; the ECO added one clkbuf_8 (4.178 ns foreseen) and the clock check read 4.182 ns
(+0.008 ns against r18's 4.174), 1.640 ns at ff (-0.013); clk_fft needed no cell (2.132 ns,
-0.058 ns; the smallest root cell would have overshot).

The pilot sums as registers
---------------------------

With a gate for each group of places, each group's process wrote the unpacked sums on its own clock,
and sign-off's readers took the array for a memory with eight write ports (``$mem_v2``): the mutant
run (``signoff run --only mutants`` on commit 21e4ce2) could try no survivor for equivalence, and the
RTL check would have failed as in r22. Declared packed (commit 2236039), the sums read as registers
again; the mutant run then proved mutants 8 and 97 equivalent, and left survivor 4 (``contribution_seen``
stuck at 1 in elem_seq, proved equivalent in r23) and the three control survivors of r23 (``configured``
and ``final_repetition``). ``make equiv-release`` compares the packed words with release 1.1's unpacked
ones by the part of a word that each covers: 179 register words differ, each with its reason, no port.

The continuous integration
--------------------------

The continuous integration of commit 09923e9 failed in sign-off's lock check: the locked limits allow
the project's pending list only rows of the form 'tool:', and r23 had listed the power and overflow
targets there. Commit 6a5be33 emptied the list; ``.ci/run`` on a clean clone of commit b3eb352, with the
locked limits beside it, passed in 8 minutes (lock 3 of 3).
