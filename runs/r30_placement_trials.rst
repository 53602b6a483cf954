r30: release 3.0's placement trials, and the trunk rule from the tree on
=========================================================================

Release 3.0 is to take the placer's kept repair out of the layout, repair limits and setup on the
legal placement, rule every clock trunk from the tree's build on, and come out at 620,000 um2 of
placed cells or less with at most 10,000 buffers for timing and limits. Twenty-one trial layouts ran,
each in a build folder of its own, from synthesis to global route or further: nineteen on the trial flow
of commit 0f47258, and U and V on that flow with the switch ``unbuf`` added in a work tree that was not
committed. U's flow is release 3.0's (commit 9b05747), which rebuilds U's counts exactly; V is not
rebuildable from a commit. None met the area targets. Those that
took the placer's repair out before it placed left the middle of the die congested enough to spread
clk_core's tree past its bar. Trial U, which lets the placer spread the cells for its buffers and then
removes those buffers before the legal placement's own repair, came out best in every figure and
became release 3.0 (run r31). This record gives the trials, what they show and what limits each
target.

The trial flow
--------------

Against release 2.1's flow, the trial flow of 0f47258 changes the placement and the clock rule:

- Global placement runs timing-driven with ``-keep_resize_below_overflow 0``: the placer times its
  repair but keeps none of it (``GPL-1013 Total timing-driven delta area: 0.00 (+0.00%)``).
- Placement legalizes first, then repairs slew, load and fanout (``repair_design``), then repairs
  setup from the placed paths in two calls, sizing alone (``-skip_buffering``) and then with buffers,
  and legalizes again. The tree and global-route stages repair setup the same way, sizing first.
- Once the tree is built, every trunk (a clock net that a port, tree buffer, tree inverter or clock
  gate drives and that drives one of these) gets ``clock_trunk``, twice the kit's spacing on met1 to
  met4, and the trunks with a pin in the column channel may take met2 to met4. The global-route stage
  and the routed ECO rule the trunks again, the ECO's root cells included.
- The switches of ``TRIAL`` (``flow/config.mk`` of that commit) select the variants below; ``spend``
  gives setup slack beyond the target to area and power in placement and repair.

``git checkout 0f47258`` and ``make BUILD=FOLDER global-route TRIAL="..." THREADS=N`` rebuild a trial.

Trials to global route
----------------------

Area is the placed cell area and buffers the flow's buffers for timing and limits, both from
``scripts/count_cells.py`` on the stage's DEF. Overflow is the router's line after the first global
route and after the last one before detailed routing, with release 1.0's layer adjustments. Slack is
the flow's at ss in func on global routes.

=====  ========================  =======  ======  ================  =============  ======  ================
Trial  TRIAL                     Threads  Placed  Placement um2 /   Overflow       GR WNS  Global route um2
                                          WNS ns  buffers           first / last   ns      / buffers
=====  ========================  =======  ======  ================  =============  ======  ================
few    few fewlate               8        -1.285  567,300 / 7,501   2,830 / n/a    n/a     665,550 / 13,981
A      spend                     4        +0.246  630,848 / 8,395   1,163 / 980    +0.122  677,758 / 11,269
B      recover                   4        +0.241  621,616 / 13,641  764 / 731      +0.160  673,324 / 15,214
C      spend fewlate             4        +0.246  630,848 / 8,395   1,087 / 941    -0.369  661,851 / 8,889
D      spend regp                4        -2.929  630,848 / 8,395   1,932 / 1,757  -0.113  673,797 / 16,287
E      spend regp noskipbuf      4        -3.347  622,756 / 18,132  1,828 / 1,529  -0.115  663,475 / 18,798
F      spend regp noskipbuf app  4        -2.844  622,548 / 18,965  1,738 / 1,518  -0.138  675,180 / 18,929
G      spend norule (A's tree)   4        +0.246  630,848 / 8,395   351 / 273      -0.053  673,917 / 10,666
H      spend, clocks met2-met4   4        +0.246  630,848 / 8,395   1,201 / 1,142  +0.113  678,049 / 11,710
K      spend gplkeep             4        +0.289  610,464 / 17,602  474 / 260      +0.227  656,502 / 17,762
L      spend noskipbuf, 0.7      4        +0.194  626,714 / 18,723  1,314 / 1,186  0.000   661,485 / 19,434
M      spend noskipbuf recover   4        +0.207  622,756 / 18,132  1,741 / 1,383  -0.036  666,151 / 18,794
N      spend regp2               4        +0.300  620,974 / 14,631  569 / 536      -0.100  664,532 / 16,215
O      spend sizefew             4        +0.178  620,561 / 18,177  1,607 / 1,435  -0.160  665,698 / 20,646
Q      spend, CTS_MAX_SKEW 0.15  4        +0.246  630,848 / 8,395   1,141 / 971    -0.039  667,585 / 13,860
R      spend regp3               4        +0.159  634,023 / 16,075  2,168 / 1,685  -0.001  673,058 / 16,415
S      spend regp4               4        +0.158  621,892 / 14,817  566 / 94       -0.269  660,278 / 15,880
T      gplkeep noskipbuf         8        +0.306  607,400 / 15,916  55 / 40        +0.193  649,602 / 16,269
U      gplkeep unbuf             4        +0.306  613,624 / 13,780  40 / 18        +0.239  648,429 / 14,603
V      gplkeep unbuf noskipbuf   3        +0.272  609,731 / 17,497  63 / 145       +0.102  653,967 / 17,705
=====  ========================  =======  ======  ================  =============  ======  ================

Switch ``unbuf`` (trials U and V) removes the buffers that the placer kept, by name, after it has placed,
and before the legal placement is repaired; the placer's inverters stay, since the command removes
buffers alone. Trial "few" ran before the switches existed, with every setup repair on failing paths alone; the
middle trial J (a density cap of 45% over the rows between the accumulator macros and the estimate
block) stopped in global placement (``GPL-0301 Utilization 100.633 % exceeds 100%``), because the
die is 59% full (``GPL-1004 Minimum Feasible Density 0.5883``).

What the trials show
--------------------

Without the placer's kept repair, the legal placement has 3,528 slew and 702 capacitance violations
and a worst setup slack of -46 ns, and ``repair_design`` puts 7,501 buffers into it, most of them
buf_2 to buf_12; 7,101 of them (68,541 um2) are still there after setup repair (trial A). The sizing
call then closes setup with 1,294 buffers but sizes up 19,208 cells, so the synthesized cells grow from 517,035 to 552,560 um2. The buffer count meets its
target at placement (8,395), but the cells went into a placement that the placer had spread for a
smaller netlist. Global route then overflows (A: 1,163 tracks, 957 of them on horizontal edges of
the middle rows), its repair adds 2,796 setup buffers and 807 hold buffers, and the area ends over
release 2.1's. Without the sizing call setup repair inserts 10,000 and more buffers (E, L, M, O). Repair
on failing paths alone leaves setup failing by 1.3 ns (few, C).

Placing again after the repair (D, E, F, N, R, S) lowers the overflow when the placer ignores timing
(N: 569 tracks, S: 94 at the last route), but moves the repaired cells: setup fell to -3.6 to -6.5 ns
before it was repaired again, which took 12,000 to 16,000 buffers. A lower price of area, power recovery
and a spend of slack (F, B, M) changed the count by a few percent. ``repair_timing -recover_power``
on A's global-route database gave nothing back (``RSZ-9930 The repair is taken back (WNS 0.191, TNS
0.0, area +0.0%): it saved no area, or it cost slack``).

With the placer's repair kept (K, T) the routes are far easier: T, which is release 2.1's placement
and repair with the rule on every trunk from the tree on, overflows 55 tracks at its first route and
40 at its last, against 382 for release 2.1's ECO with the rule on every trunk (r26). Its area is
release 2.1's.

Removing the placer's buffers once it has placed (U) keeps most of that ease: 40 tracks at the first
route and 18 at the last, with 8,776 of its 15,208 buffers and inverters gone, 13,780 buffers at
placement and 648,429 um2 at global route. Without the sizing call (V) the count rises to 17,497.

No trial came under 648,000 um2 at global route, against the 620,000 um2 target, and the only ones
under 10,000 buffers (C, with setup failing) spend the difference on sizing. The target is limited
by the limit repair of an unspread placement: the slew limit of 0.5 ns at ss needs about 7,000
buffers on the synthesized netlist wherever the placer leaves them, and the placer only spreads for
the cells it sees.

The trunk rule, judged first (DR-30)
------------------------------------

``scripts/overflow_regions.py`` sorts the congested gcell edges of a global route by region: below
the notch (x from the notch's corner to the east edge, y from the accumulator macros' top to the
notch), the middle rows (x from the west edge to the notch, y from the accumulator macros' top to the
estimate block's foot) and the column channel between the estimate macros. Tracks over, horizontal
(H) and vertical (V), at the tree stage's first global route:

=================================  ===============  ===========  ==============  =========  =====
Trial                              Below the notch  Middle rows  Column channel  Elsewhere  All
=================================  ===============  ===========  ==============  =========  =====
A, rule on every trunk             154 H, 3 V       957 H, 6 V   0               38 H, 5 V  1,163
G, A's tree with no rule           58 H             281 H, 2 V   0               7 H, 3 V   351
K, placer's repair, rule           26 H             6 H, 6 V     0               436 V      474
T, release 2.1's placement, rule   13 H             3 H          0               1 H, 38 V  55
U, placer's buffers removed, rule  32 H             8 H          0               0          40
=================================  ===============  ===========  ==============  =========  =====

On A's placement the rule adds 812 tracks, and 310 of the 694 congested edges of the middle rows carry
a trunk; without the rule that placement still overflows by 351 tracks. Opening met2 to the clocks
everywhere (H) changed nothing, because the congested edges are horizontal and met2 runs vertical.
On release 2.1's placement (T) the rule leaves 55 tracks, most of them vertical in the west strip
beside the estimate macros (x under 100 um, y 800 to 1,300 um), where the clocks have met4 alone, and
none in the column channel. The rule is therefore affordable on a placement that the placer spread
for its buffers, and not on one that takes the buffers after it. On U's placement, whose placer's
buffers are removed once it has placed, the rule leaves 40 tracks at the first route, 32 of them on
horizontal edges below the notch and 8 in the middle rows, and 18 at the last route before detailed
routing; the column channel, with met2 open to its 6 trunks, has none. U keeps the tree's form and the
rows' density of release 2.1 and the layers of release 2.0.

Clock trees of the trials
-------------------------

Four trials went on to the routed ECO (A to the final layout on 8 threads; U is r31's layout). The clock check
(``scripts/check_clocks.tcl``) on each, against release 1.1's insertion (r18) and release 3.0's bars
of 0.07 ns and 0.25 ns:

=====  ===================  ===============  ===============  ================  ============
Trial  Setup after the ECO  clk_core spread  Insertion at ss  Placed um2 /      Hold buffers
       (flow, ss, ns)       ss / ff (ns)     core / fft (ns)  buffers
=====  ===================  ===============  ===============  ================  ============
A      -0.139               0.548 / 0.227    +0.014 / +0.112  689,107 / 11,505  3,506
K      +0.077               0.262 / 0.133    +0.037 / +0.018  669,010 / 17,863  n/a
Q      -0.036               0.554 / 0.268    +0.012 / +0.556  680,426 / 14,065  n/a
T      +0.123               0.333 / 0.132    +0.004 / +0.030  657,962 / 16,393  2,739
U      +0.207               0.248 / 0.132    +0.026 / -0.014  654,823 / 14,734  2,309
=====  ===================  ===============  ===============  ================  ============

A's failing path is the dm_ready input to ``u_seq.credits[3]``, whose register is clocked 0.6 ns
before the tree's latest register: the spread of clk_core, 0.548 ns against 0.261 ns at the tree
stage, came from routing the tree through the congested middle rows. A tighter skew limit for the
tree builder (Q, 0.15 ns) built a tree of 121 ps, which routing spread again to 0.554 ns, and it
slowed clk_fft by 0.4 ns. laypnr's routed tree repair on K's layout, asked for 0.2 ns, undid its
clk_core round (``CTS-0905 Round 1 undone: skew of clk_core 659.5 ps``) and kept 208 ps for clk_fft.
With the placer's repair kept, insertion stays within 0.07 ns (K, T, U), but spread stays at 0.26 to
0.33 ns in K and T, and T fails release 2.1's 0.3 ns bar as well. U, with its placement spread for the placer's buffers
and only the legal placement's repair left in it, met 0.25 ns with 2 ps to spare (0.248 ns).

What limits each target
-----------------------

- Placed area 620,000 um2: best 648,429 um2 at global route (U, 654,823 um2 on its final layout in
  r31) and 649,602 (T). Without the placer's spreading, best 660,278 um2 (S) with setup failing.
  Limited by the limit repair of the placed netlist and the sizing that replaces buffering.
- Buffers 10,000: best 8,889 at global route (C), with setup failing by 0.37 ns; 11,269 (A) with
  setup met but clk_core spread to 0.548 ns; 14,603 (U).
- Trunk rule on every trunk with no overflow: 18 tracks at the last global route (U), 40 on release
  2.1's placement (T), 980 on the trial flow's (A).
- Mean insertion within 0.07 ns of release 1.1's: met with the placer's repair (K, T), missed for
  clk_fft on the congested placements (A +0.112, Q +0.556).
- clk_core spread 0.25 ns at ss: met by U alone (0.248 ns); routing adds 0.1 to 0.3 ns to the tree's
  own.

What was not run
----------------

No trial went through sign-off: its slacks are the flow's on its own extraction. The RTL copies per
lane (DR-33) were not made, since the widest nets carry under 4% of the buffers (r29). The trials ran
at the thread counts of the table; trial U at 8 threads (r31) gave the same counts at placement and at
global route as at 4.
