r34: area given back at global route, failing paths sized by the flow, the routed trees evened out
===================================================================================================

Run r33 (release run of commit a59312d) left the placed cell area at 649,154 um2 against the 620,000 um2
target, with the logs of r32 showing where it goes: the layout tool's setup repair sizes the whole design
whenever one end fails (``RSZ-9969``), placement's for 88 failing lane ends (12,277 cells resized, +1.4% of
the design's area) and global route's for 11 ends (5,616 cells, +0.5%), while most ends have slack to spare.
Eleven trial layouts followed on commit a59312d, each in a build folder and work tree of its own, with
procedures of the flow's own written for them. The last of them (X20) became the product flow (run r35); its
procedures are ``flow/repair.tcl`` of that commit, and a rebuild from it gives X20's final DEF exactly
(sha256 c55201aa73da...).

Area and buffers are ``scripts/count_cells.py`` on the stage's DEF; the spread is ``make check-clocks``
on the final layout; slack is the flow's at ss in func.

The procedures
--------------

- ``size_failing_paths``: the paths with less setup slack than a margin, their stages by delay, each cell
  tried at its next sizes; a size is kept only where it gains slack at the path's end and costs none at the
  worst end. On the legal placement of r33's flow it took the worst slack from -0.925 to +0.201 ns with
  410 cells sized up (+1,295 um2), where the layout tool's repair took +1.4% of the design's area.
- ``recover_area``: in rounds, every cell with more than the margin and 0.5 ns of setup slack through its
  output takes its next smaller size; it takes the size back where the output then has less slack than the
  margin or a slew over a limit, or where it drives a net that ``report_check_types`` finds over its slew or
  capacitance limit. Tree cells, clock gates, hold cells, ties, diodes and the held spares keep theirs.
- ``even_clock_tree``: on extracted wires, a tree cell above the earliest registers of a clock takes its next
  smaller size, or one above the latest its next larger size, the nearest first, and a change is kept only
  where it narrows the spread over all the clock's registers. On trial X14's final layout it took clk_core
  from 0.259 to 0.213 ns in 6 changes and 9 seconds.

Trials
------

=====  ===============================================  ================  ================  ========  ===========  ======================
Trial  Change against r33's flow                        Tree stage or GR  Final um2 /       Overflow  Setup after  clk_core / clk_fft
                                                        um2 / buffers     buffers           at GR     ECO (flow)   spread at ss (ns)
=====  ===============================================  ================  ================  ========  ===========  ======================
r33    none                                             648,429 (GR)      649,154 / 14,730  18        +0.207       0.246 / 0.150
X12    failing paths sized by the flow at placement     GR 646,465 /      not run           57        n/a          n/a
       (584,416 um2, 10,679 buffers), tree and GR       14,516
X12b   and at the tree stage, port buffers' limits      tree 604,228 /    not run           4,722     n/a          n/a
       repaired, failing paths alone there              10,886                              (first)
X13    X12b and the placer's annealing after repair     n/a               not run           4,749     n/a          n/a
                                                                                            (first)
X14    area given back at GR (0.3 ns, slew 0.45 ns,     GR 617,472 /      622,000 / 16,017  14        +0.068       0.259 / 0.150
       no flops), failing paths sized (0.15 ns)         15,515
X15    X14 at 0.4 ns and slew 0.35 ns, paths sized to   GR 627,105 /      630,656 / 15,146  14        +0.077       0.203 / 0.169
       0.25 ns; routed trees evened in the ECO          14,841
X16    X15 at 0.3 ns with flops; buffers with over 1 ns GR 622,362 /      625,755 / 14,841  13        +0.164       0.183 / 0.154
       of slack taken out; ECO setup margin 0.15 ns     14,476
X17    X16 at 0.4 ns                                    GR 623,213 /      626,505 / 14,827  15        +0.164       0.199 / 0.157
                                                        14,466
X18    X16 at slew 0.40 ns, sizes that break a limit    GR 613,725 /      617,590 / 15,012  13        +0.166       0.208 / 0.174
       taken back                                       14,615
X19    X18 at slew 0.45 ns                              GR 613,206 /      617,821 / 15,675  12        +0.160       0.181 / 0.195
                                                        15,103
X20    X18 without taking buffers out                   n/a               618,821 / 15,358  13        +0.166       0.197 / 0.184
X21    X20 at 0.2 ns                                    n/a               617,735 / 15,366  13        +0.164       0.202 / 0.146
X22    X20 with cells from 0.2 ns over the margin tried n/a               618,200 / 15,375  15        +0.167       0.176 / 0.173
=====  ===============================================  ================  ================  ========  ===========  ======================

What the trials show
--------------------

- X12, X12b, X13: with the failing paths sized by the flow, placement came out at 584,416 um2 and the tree
  stage at 604,228 um2 (r33: 613,624 and 635,353), but the routes no longer fit: 4,722 tracks of overflow at
  the first global route, 2,549 of them in the column channel. The layout tool's repair also re-buffers and
  moves cells: on r33's flow it took placement's wire length from 2,499,057 to 2,330,548 um, while on X12's
  placement the limit repair alone left 2,528,186 um. The tree stage's repair of X12, which still sized the
  whole design for 3 failing ends (29,839 cells), brought global route back to 646,465 um2. The placer's
  annealing (``improve_placement``) regained 0.9%. So the layout tool's repair stays at placement
  and at the tree stage, and the area is given back after it, at global route.
- X14: giving back area at global route took back 37,841 um2, but the limit repair then inserted 912
  buffers, and the smaller cells lost more setup on extracted wires (+0.169 ns at global route, +0.068 ns
  after the ECO, which repairs to 0.05 ns). Its routed clk_core spread was 0.259 ns.
- X15 to X17: the ECO's evening of the trees brought clk_core to 0.183 to 0.203 ns on each layout; the ECO's
  setup margin of 0.15 ns brought setup back to +0.164 ns. Taking out buffers with over 1 ns of slack (X16,
  X17) saved little: the limit repair put back 758 for 751 (X18).
- X18 to X22: with sizes that break a limit taken back, 37,000 um2 are given back and the final layouts
  come out at 617,590 to 618,821 um2. The margin of the recovery (0.2 to 0.4 ns) and the first cells tried
  changed the final area by under 1,300 um2; X20, without the buffer removal, became the product flow.

The overflow that remains
-------------------------

On the product flow (X20, and commit ee2c2d9) the last global route before detailed routing leaves 13
tracks on 12 horizontal edges, all below the notch, between x 1,559 and 1,808 um and y 800 and 884 um,
under the notch's south edge, where the FFT's pins are; its first route leaves 32 tracks there and 8 in
the middle rows (``make overflow-regions``). Two trials on commit ee2c2d9 capped the placer's density in
the 95 um of rows under the notch's south edge, east of its corner, while it places, and were stopped
after global route:

=====  ==============  ==================  ============================  ================================
Trial  Density cap     GR um2 / buffers    Overflow first / last         Area given back at GR
=====  ==============  ==================  ============================  ================================
X23    40%             634,616 / 15,229    83 / 317                      36,927 um2
X24    55%             631,925 / 15,187    43 / 24                       31,937 um2
=====  ==============  ==================  ============================  ================================

Both made the routes and the area worse, and the product flow keeps release 2.1's placement settings.

What limits each target now
---------------------------

- Placed cell area: 618,821 um2 on the product flow (X20, r35), under 620,000 um2 by 1,179 um2.
- Buffers for timing and limits: 15,358 against 10,000. The recovery resizes and does not take buffers out;
  the layout tool's repair at placement and at the tree stage, which the routes need (X12b), puts in about
  11,900 setup buffers, and taking out the ones with slack had the limit repair put as many back.
- Overflow at the last global route before detailed routing: 12 to 15 tracks on every trial that meets the
  area. Run r37 anneals them away at global route.
- The clk_core spread: 0.176 to 0.208 ns at ss with the trees evened in the ECO, against 0.25 ns.

What was not run
----------------

No trial went through sign-off; the product flow did, in run r35. X12, X12b and X13 were stopped at global
route. No trial took the flow's buffers out by their topology, which the buffer target would need.
