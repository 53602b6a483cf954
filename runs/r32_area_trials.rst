r32: release 3.0's area trials on the product flow
=================================================

Run r31 left the placed cell area at 654,823 um2 and the flow's buffers at 14,734, against 620,000 um2 and
10,000, with 18 tracks of overflow at the global-route stage's last route. Eleven trial layouts then ran on
release 3.0's product flow (commit 88028c5), each in a build folder and work tree of its own, from the stage
that its change touched: to global route, or to the final layout where the clock tree and hold were in
question. Each change answers a line of the logs of r31's layout. One of them, the routed ECO's own hold
margin, became the product flow (commit a59312d, run r33); the others were not committed, and their figures
come from their own builds, which are not rebuildable from a commit.

Area and buffers are ``scripts/count_cells.py`` on the stage's DEF; overflow is the router's line after the
first global route and after the last one before detailed routing, with release 1.0's layer adjustments;
slack is the flow's at ss in func. The spread is ``make check-clocks CHECK_DB=build/pnr/final.odb`` on the
final layout.

What the logs of r31's layout show
----------------------------------

- Global placement kept 15,208 buffers and inverters and resized 6,385 cells (+9,128 um2), and dropped 1,157
  cells of synthesis (12,550 um2), by ``3_scan_swap.def`` against ``4_place_global.def``. Placement removes
  the 8,776 buffers; the 6,432 inverters that stay hold 40,530 um2 (1,614 inv_2, 1,591 inv_4, 1,341 inv_1,
  894 inv_6, 502 inv_8 and 490 others).
- On the legal placement the limit repair inserts 4,247 buffers in 3,166 nets (``RSZ-0038``), after which
  88 endpoints fail setup, by up to 0.924 ns (``RSZ-0094``): 71 of them are lane registers (real_5, imag_5,
  power_5) at the end of a path from an estimate read register, which stands by its macro's read pin,
  across the die to the lane's products, four fa_1 cells of about 1.1 ns each. The setup repair then resizes
  12,277 cells, removes 3,835 buffers and inserts 6,824, for +1.4% of the design's area, since
  ``RSZ-9969 Before detailed routing all cells are sized together, for slack and area, whichever ends fail:
  most of these are on paths that met. -few_cells changes cells of failing paths alone.``
- The tree stage fails 3 endpoints by up to 0.764 ns (the dm_ready port path to ``u_seq.credits``), and its
  repair resizes 18,229 cells, removes 2,336 buffers and inserts 2,995. Global route fails 11 endpoints by
  up to 0.207 ns, and its repair resizes 5,616 cells for +0.5% of the area (about 10,800 um2).
- The routed ECO adds 1,446 hold buffers (``RSZ-0032``) to reach the 0.1 ns hold margin at ff on extracted
  wires, where the flow's hold at ff came within 5 ps of sign-off's (+0.137 against +0.132 ns).

Trials
------

=====  ==========================================  ===================  ===================  ================  ===========
Trial  Change against r31's flow                   Placement um2 /      Global route um2 /   Overflow          Setup at GR
                                                   buffers              buffers              first / last      (flow, ns)
=====  ==========================================  ===================  ===================  ================  ===========
r31    none (release 3.0, trial U of r30)          613,624 / 13,780     648,429 / 14,603     40 / 18           +0.239
X1     placer's inverter trees taken out, and its  608,069 / 13,473     649,035 / 14,728     96 / 67           +0.364
       sizes taken back
X2     setup repair of failing paths alone         613,624 / 13,780     637,901 / 14,520     2 / 2             +0.160
       (``-few_cells``) first, at tree and GR
X4     X2, and the same first call at placement    not counted          641,868 / 14,570     2 / 1             +0.167
X5     X2, slack beyond the target spent for area  614,193 / 13,561     642,376 / 14,588     29 / 13           +0.071
       in placement's setup repair
X6     X2, area priced higher in placement's       613,560 / 13,622     647,719 / 14,465     39 / 10           +0.230
       setup repair (``-area_per_period 0.3``)
X7     X2, synthesis with 0.8 ns more setup        656,060 / 11,228     657,920 / 14,706     101 / 56          +0.121
       uncertainty
X8     X2, synthesis with 0.5 ns more              625,131 / 14,091     654,568 / 14,841     49 / 26           +0.270
=====  ==========================================  ===================  ===================  ================  ===========

Trials to the final layout:

=====  ====================================================  =================  ===========  ===============  ==========
Trial  Change                                                Final um2 /        Setup after  clk_core /       Spread
                                                             buffers            ECO (flow)   clk_fft spread   check
                                                                                             at ss (ns)
=====  ====================================================  =================  ===========  ===============  ==========
r31    none                                                  654,823 / 14,734   +0.207       0.248 / 0.149    pass
X10    routed ECO's hold margin 0.05 ns                      649,154 / 14,730   +0.207       0.246 / 0.150    pass
X11    X2 and X10                                            640,674 / 14,671   +0.133       0.264 / 0.177    fail
X3     X11, and a full global route after the diodes         640,674 / 14,671   +0.115       0.262 / 0.226    fail
X9     X3, and the routed trees evened out by the layout     638,601 / 14,680   +0.115       0.262 / 0.209    fail, and
       tool's tree repair (max skew 0.2 ns)                                                                   clk_fft
                                                                                                              +0.083 ns
=====  ====================================================  =================  ===========  ===============  ==========

What the trials show
--------------------

- X1: of the placer's inverter trees, 2,065 could be taken out (3,126 inverters, 14,629 loads joined to
  the net that each tree buffered); 1,298 trees feed some loads through an odd number of inverters, so they
  also stand in for an inverter of the netlist, and 23 reach a port; these stayed (3,306 inverters). The sizes of
  6,223 cells went back to synthesis's (8,929 um2 less). Placement came out 5,555 um2 smaller, but its limit
  repair then inserted 5,592 buffers and the setup repair resized 24,178 cells, and global route ended
  larger than r31's with 67 tracks of overflow.
- X2: the call of failing paths alone changes nothing where the miss is large (tree stage, -0.828 ns on 3
  endpoints: the stage's full repair still resizes 17,477 cells), and closes global route's 11 endpoints
  with 41 resized cells, where r31's repair resized 5,616. That saves about 10,500 um2 at global route and
  left 2 tracks of overflow, but 0.08 ns of setup. At placement (X4) the call made no change at all at
  -0.924 ns: it sized and buffered nothing, though it moved cells (WNS +0.283 ns after placement's
  repair, against +0.306), and its placement was not counted.
- X5, X6: neither the spend of slack nor a higher price of area changed placement's repair by more than
  600 um2; both changed the global route by as much as the draws of the router do.
- X7, X8: synthesis with 0.8 ns more setup margin took 10,300 um2 more cells (``FLOW-040 ... met with 0.28 ns to
  spare``), and the legal placement still failed by 0.68 and 1.08 ns after its limit repair, on the same
  lane paths, whose delay is the wire from the estimate macros. Its repair then sized 17,876 and 21,591
  cells. No gain.
- X10: the routed ECO with a hold margin of 0.05 ns adds no hold buffer; every stage before the ECO is
  r31's, its final layout is 5,669 um2 smaller with 863 hold buffers against 2,309, hold at ff is +0.084 ns
  in the flow, and setup and the spreads are r31's within 2 ps. It became the product flow (run r33).
- X11, X3, X9: with X2's global route the routed tree spreads past the bar. On X3's layout the earliest
  clk_core registers are lane 1's estimate read registers on one leaf (4.076 ns) and the latest the pilot
  sums behind one clock gate (4.338 ns); clk_fft's are the FIFO entries 7 (2.137 ns) and 5 (2.363 ns),
  each behind a gate of its own. At global route the same trees read 0.155 ns (X3) against 0.188 ns
  (r31), so routing and extraction, not the repair, spread them: the gated branches move as a whole. A full
  global route after the diodes made the overflow worse (5 tracks). The layout tool's repair of the routed
  trees undid its clk_core round (``CTS-0905 Round 1 undone: skew of clk_core 407.0 ps``, from 315.2) and
  kept a clk_fft round that moved its mean insertion +0.083 ns from release 1.1's.

What limits each target now
---------------------------

- Placed area 620,000 um2 and 10,000 buffers: best 640,674 um2 final (X11) and 638,601 (X9), both with
  the clk_core spread over 0.25 ns; on a layout that meets every clock target, 649,154 um2 (X10, release
  run r33). The repair on the legal placement adds about 58,000 um2 to close 88 lane endpoints whose delay is
  the wire from the estimate macros, and the tool sizes the whole design when any end fails.
- No overflow at the last global route: 1 to 2 tracks (X2, X4) with repair of failing paths alone at
  global route, whose routed tree then spreads past the bar; 18 tracks on r31's and r33's flow.
- clk_core spread 0.25 ns at ss: routing and extraction widen the spread by 0.06 to 0.11 ns over the
  global route's estimate (r31, X3), moving gated branches as a whole, and neither the tree builder's bound (r30, Q) nor the layout tool's routed repair (X9)
  evens them out.

What was not run
----------------

No trial went through sign-off; their slacks are the flow's. An ECO that delays the early gated branches or
leaves of the routed tree, which X3's spread points to, was not written. The RTL copies per lane (DR-33)
were not made.
