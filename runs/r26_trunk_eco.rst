r26: the trunk ECO of release 2.1
=================================

Release 2.1 gives the clock trunks back their double spacing as a metal-only ECO on release 2.0's
routed database (``flow/trunks.tcl``, stage ``11_trunks``). This record covers the rebuilt base, the
ECO's trial routes, its detailed route and timing, the grid's current on both layouts, and a whole
``make signoff`` in the working tree on commit 30998e6, whose layout the release run r27 rebuilds.

The base
--------

The flow of release 2.0, with the overflow prints of commit f778e85 added, rebuilt release 2.0's
layout unchanged: the global-route and routing databases byte for byte, and the routed ECO's DEF
with sha256 6022603154d5..., r25's final DEF (``make check-base``). Judged with the mended check, all
six global routes of that layout leave no overflow (r25's record lists the lines).

Global route first
------------------

A trunk is a clock net that a clock port, a tree buffer, a tree inverter or a clock gate drives and
that itself drives a tree buffer, inverter or clock gate: 458 of the 1,121 clock nets. The stage gives
each trunk a rule of twice the kit's spacing at the kit's width on met1 to met4 (``clock_trunk``:
0.28, 0.28, 0.6 and 0.6 um), opens met2 to the trunks with a pin in the column channel between the
estimate macros, removes the trunks' wires and routes them again globally, incrementally, so that
the other nets keep their routes unless the router moves them for room. With the rule on every trunk
the route left 382 tracks over on 323 gcell edges, 380 of them horizontal. Horizontal clock wires have
met3 alone (met1 is closed to the clocks, and met5 carries the grid), and the congested edges lie in
the rows below the notch (x 1,400 to 2,000 um, y 600 to 1,000 um) and across the middle of the die.
The column channel held 3 of them, horizontal, where the channel between the macro pairs crosses it;
met2 there had left no vertical edge over. Trials in scratch copies of the stage tried other
layers and routes before any trunk gave up the rule:

=====================================================  ======================  =====================
Trial route                                            Trunks with the rule    Overflow
=====================================================  ======================  =====================
All trunks, met2 opened in the column channel          458                     382 tracks, 323 edges
The same, then a full route of all nets                458                     191 tracks, 189 edges
All trunks on met2 to met4                             458                     353 tracks, 295 edges
All trunks on met1 to met4                             458                     108 tracks, 94 edges
All trunks on met1 to met4, then a full route          458                     82 tracks, 77 edges
=====================================================  ======================  =====================

No layer or route cleared it, and met1 would put long clock wires on a layer of 0.9 ohm a micron.
So ``make trunk-trial`` routes the trunks again and again from the base, and each time keeps at the
default rule the trunks that cross the most congested edges (``scripts/trunk_cover.py``), until the
route is clean::

  route overflow: trunk ECO, before detailed routing: 382 tracks on 323 gcell edges   (0 kept)
  route overflow: trunk ECO, before detailed routing: 16 tracks on 13 gcell edges     (112 kept)
  route overflow: trunk ECO, before detailed routing: 1 tracks on 1 gcell edges       (123 kept)
  route overflow: trunk ECO, before detailed routing: 0 tracks on 0 gcell edges       (124 kept)

It wrote the 124 trunks that keep the default rule, each with its reason, to
``flow/trunk_exceptions.txt``: 92 below a clock gate, 5 clock gate outputs, and 27 of the two main
trees, the roots ``clknet_0_clk_core`` and ``clknet_0_clk_fft`` among them. A choice that kept the
deepest trunk of each congested edge first, to leave the upper levels ruled, kept 130 and still had
to keep both roots. Keeping the 124 on met1 to met4 with the rule instead left 179 tracks over.
334 trunks take the rule, 5 of them in the column channel with met2 open.

Detailed route and timing
-------------------------

The detailed router took the global routes up with the other nets' wires in place, moved what stood
in the way, and ended clean after 10 iterations (2,192 violations after the first). Four nets broke
the antenna rule and were cured with jumpers to a higher layer; no diode was added and no cell was
added, removed, moved or resized. Near pins 626 um of ruled wire (of 50.6 mm) keeps only the default
spacing and is written as taper, and at one place the rule's spacing could not be kept at all, where
the wire is also written as taper. Sign-off's frozen check counts 1,673 nets rerouted, the 334 ruled
trunks among them; the trunks' wire grew from 49.95 to 50.62 mm, and the die's to 2.62 m.

The stage times the rerouted trunks on wires extracted with sign-off's slow rules before it ends.
No path missed, so no trunk keeps the default rule for timing:

======================================  =====================  =====================
Stage's own timing, extracted wires     Release 2.0 (10_eco)   Release 2.1 (11_trunks)
======================================  =====================  =====================
func_slow setup WNS                     +0.097 ns              +0.097 ns
func_fast hold WNS                      +0.145 ns              +0.113 ns
shift_slow setup WNS                    +3.778 ns              +3.778 ns
clk_core register mean, ss              4.182 ns               4.255 ns
clk_fft register mean, ss               2.148 ns               2.171 ns
======================================  =====================  =====================

Every register of clk_core arrives later, by 0.035 to 0.144 ns. The rise begins at the port: the port's
own net, now ruled, was led round wires that the router did not move, with 8 vias between met3 and
met4 where it had 2, and the root buffer's input arrives 13 ps later. The gates under clock gates
_00526_, _00527_, _00528_ and _00537_ in the south arm rose most (0.12 to 0.14 ns). The clock check
(``make check-clocks``) gives clk_core's mean 4.255 ns at ss, +0.081 ns against release 1.1's
4.174 ns, and its spread 0.299 ns, against 0.261 ns in release 2.0 and the 0.3 ns bar. Both pass with
little room; the ECO has no cell to trim the root with.

The grid's current
------------------

``make check-grid-current`` reads sign-off's currents of every segment and via of VDD and VSS
(ir/VDD.current.csv and ir/VSS.current.csv), matches each to its shape in the final DEF or to a
macro's supply pin in the macro's LEF, and judges it against the DC average rating of its layer in
the technology LEF: per micron of width for a wire, per cut for a via, at the workload's power.
All 242,262 elements were matched on both layouts, and none exceeds its rating. Worst element of
each layer, on r25's layout (release 2.0) and on this one:

===  =====  =========================  ===========  ===========  ======================
Net  Layer  Element                    Release 2.0  Release 2.1  Rating
===  =====  =========================  ===========  ===========  ======================
VDD  met1   rail, 0.48 um              0.044 mA     0.044 mA     1.344 mA (2.8 mA/um)
VDD  via    stack at (968.5, 465.1)    0.045 mA     0.045 mA     1.45 mA (5 cuts)
VDD  met4   strap, 1.6 um              1.005 mA     1.007 mA     10.88 mA (6.8 mA/um)
VDD  via4   1 cut at (2,276.0, 250.2)  1.476 mA     1.478 mA     2.49 mA (59%)
VDD  met5   strap end, 1.6 um          1.568 mA     1.570 mA     16.27 mA (10.17 mA/um)
VSS  met4   macro ring vssd1, 1.74 um  1.610 mA     1.612 mA     11.83 mA
VSS  via4   1 cut at (31.7, 263.8)     0.964 mA     0.965 mA     2.49 mA (39%)
VSS  met5   strap end, 1.6 um          1.105 mA     1.106 mA     16.27 mA
===  =====  =========================  ===========  ===========  ======================

The via4 cuts where a met5 strap drops onto a macro's met4 ring next to the east feed points carry
most against their rating, 59%. The met4 element of 1.61 mA that the plan took for a strap is the ring
of lane 1's upper accumulator macro, 1.74 um wide. No element needed a cure, so met5 and via4 stay as
release 2.0 drew them, and the frozen check holds both. The bad input, the worst via4 of VDD at three
times its rating in a copy of the table, fails the check.

Sign-off of the trial layout
----------------------------

``make signoff`` in the working tree on commit 30998e6 (with the records of this run not yet
written) judged the ECO's layout with the configuration of release 2.1: the frozen table against
release 2.0's routed database, and the goals on power_mw and nets_rerouted::

  PASS  frozen       8 of 8 items passed, 834 s
  PASS  slack        48 of 48 items passed, 331 s
  PASS  clocks       16 of 16 items passed, 574 s
  PASS  power        4 of 4 items passed, 1010 s
  PASS  ir           2 of 2 items passed, 1174 s
  PASS  drc          3 of 3 items passed, 2557 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... wire_length_um=2.6237e+06 power_mw=63.826 period_ns=12.5 setup_slack_ns=0.20466
    hold_slack_ns=0.11044 ...
  SIGNOFF PASS pdsch_rx: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the layout and failed on its bad input, among them the mended overflow
check, the base check, the trunk rule and the grid's current. The release run r27 rebuilds this
layout from a clean clone.

The surviving mutants
---------------------

The testbench is no longer locked, so each survivor of r25 (4, 102, 107 and 109) was worked through
for a port sequence that shows it. A scratch bench printed every port in every cycle on sequences
that trigger each mutation (resets of each clock inside final repetitions with the output stalled,
a configuration beat as the first transfer after a reset, a flush between subframes), on the RTL and
on sign-off's mutated netlists with three seeds each: no trace differed from the unmutated design's,
while mutants 101, 106, 110 and 111 changed it on the same sequences. A miter of elem_seq against
mutant 4 was proved equal at every output, and against mutant 107 at every output but pair_final,
which was proved equal whenever pair_valid is high; for 102 and 109 the cleared state at the first
configuration after a reset was proved as an invariant of the unmutated design, and a miter of the
whole core ended without an answer after 10 minutes. These proofs ran in a formal tool outside the
flow, on harnesses that the project does not keep. The README gives the argument for each.

The same work found two cases that no run reached: a core reset while a final repetition streams to
a stalled demapper, and pads that wait for output credits. Commit 66f4953 adds both to the
reset_core and backpressure runs. Faults planted in copies of the RTL (dm_valid held through a
stalled reset, out_stream kept through a core reset, pads sent without credits, fft_ready high in
the first cycle after a reset) passed the earlier bench and fail the new one; branch coverage rose
from 97.04% to 97.21% (r27), and the four mutants still survive.

What was not done
-----------------

* The 124 trunks at the default rule were chosen by the congestion of the global route alone; a
  finer choice, or a placement lever, could give more of them the rule, but the ECO may not move a
  cell.
* The coupling onto the trunks was not analysed (sign-off has no crosstalk check), with or without
  the rule.
* The trial routes with other layers and a full route ran in scratch copies of the stage, not in a
  committed script; their figures are those of the table above.
