r29: release 2.1 rebuilt, and where its cells come from
=======================================================

Release 3.0 starts from release 2.1's final layout. ``make release21`` clones the repository at
release 2.1's commit (66f4953), runs that commit's own flow to the final layout in a clean
environment in ``build/release21``, and checks the final DEF against run r27's. On commit 0f47258 the
rebuild took 5 minutes 15 seconds on 8 threads and gave sha256 426aa1699a58811151...e409a04b8b9, r27's
DEF, so the frozen comparison of release 3.0 has its start. ``make release21-check-bad`` moves one
cell in a copy and sees the check fail. The rest of this record counts the rebuilt layout's cells by
the step that made them, from its stage databases, its logs and its final netlist.

Cells by cause
--------------

``scripts/count_cells.py`` sorts every cell of a netlist or DEF by its maker. Cells whose names come
from synthesis are the design's own; the flow's cells are known by their names (``rebuffer`` and
``split`` from setup repair, ``load_slew``, ``wire`` and ``max_cap`` from limit repair, ``hold``,
``clkbuf_`` and the root cells of the tree, ``input`` and ``output`` port buffers, ``spare_``, the
antenna diodes) and the tie cells by their cell. A name of none of these kinds fails the script.
Areas are the LEF sizes of the kit; fill, taps and macros are left out. On the final netlist:

==========================================  ========  ==========
Kind                                           Cells    Area um2
==========================================  ========  ==========
Synthesized cells (scan flops swapped in)     40,402     523,078
Setup repair buffers (rebuffer)               15,815      93,299
Clock tree cells                               1,029      20,557
Hold buffers                                   2,449      10,082
Limit buffers (load_slew, wire, max_cap)         641       4,618
Port buffers                                     238       2,032
Spare cells                                      216       1,772
Antenna diodes                                   433       1,084
Tie cells                                         64         240
Placed cells                                  61,287     656,762
==========================================  ========  ==========

This is sign-off's cell_area_um2 of r27 to the square micron. Synthesis gave 41,739 cells of
461,535 um2 (517,035 um2 once the scan flops are swapped in), and the flow's buffers for timing and
limits number 16,456. ``make check-cells-bad`` runs the count against release 3.0's targets (620,000
um2 and 10,000 buffers) on this netlist and sees both fail.

The same count on each stage's DEF shows where the cells enter:

=================  ==============  =========  ==========================================================
Stage              Placed um2      Change     What changed
=================  ==============  =========  ==========================================================
3_scan_swap        517,035                    synthesized cells with scan flops
4_place_global     599,237         +82,202    15,208 buffers kept from the placer's timing-driven repair
6_place_detail     605,753         +6,516     limits (557), spares, ties; setup repair resized 17,703
7_cts              635,174         +29,421    tree 20,557 um2, port buffers, 891 more repair buffers
8_global_route     650,208         +15,034    resizing (+5,833 um2 synthesized), 747 hold buffers, diodes
10_eco             656,762         +6,554     1,521 hold buffers
=================  ==============  =========  ==========================================================

The placer's log gives the cause of the largest step::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 89859.934 um^2 (+17.77%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 3719.817 um^2 (+0.62%)
    [INFO GPL-0100] Timing-driven iteration at 200, virtual: false.
    [INFO GPL-1013] Total timing-driven delta area: 93579.75 (+18.51%)

and placement's setup repair then found 79 failing endpoints against ideal clocks::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
    [INFO RSZ-0059] Removed 5581 buffers.
    [INFO RSZ-0040] Inserted 3977 buffers.
    [INFO RSZ-0051] Resized 17703 instances: 13518 up, 0 up match, 4185 down, 0 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever
    ends fail: most of these are on paths that met. -few_cells changes cells of failing paths alone.

The tree stage removed 1,965 buffers, inserted 2,717 and resized 8,224 cells (6,134 up), and added
181 hold buffers. Global route repaired 7 slew violations with 61 buffers, resized 7,842 cells and
added 747 hold buffers; the routed ECO added the other 1,521.

Slack by endpoint
-----------------

``make slack-histogram CHECK_DB=build/release21/final.odb`` times the final layout on wires that the
layout tool extracts with sign-off's slow rules, func at ss, each endpoint's worst setup path:

====================  =========
Setup slack            Endpoints
====================  =========
under 0.5 ns                 133
0.5 to 1.0 ns                322
1.0 to 2.0 ns                792
2.0 to 4.0 ns              1,909
over 4.0 ns               16,005
====================  =========

These are 19,161 endpoints, against 18,493 in sign-off's own count, whose extraction and endpoint
set differ; the shape is the same. Five of six endpoints have more than a third of the period in
hand.

The widest nets
---------------

Each flow buffer was traced up through the buffers before it to the net that its tree serves. The
nets with the most buffers on the final layout:

==================================  =========  ====================================================
Net (driver)                         Buffers    Note
==================================  =========  ====================================================
scan_en (its port buffer)               1,197  the enable of every scan flop
u_track.done_parity                       266  read bank of the estimate words in both lanes
_01783_ (gate _38875_)                    172  and2 and and2b of the same two nets, a decode
_01769_ (gate _38861_)                    149  whose loads the netlist names by number only
u_seq.subframe_start                       43
==================================  =========  ====================================================

The other buffers are spread thin: 6,302 of them are the only buffer on their net, 1,396 stand two to
a net, and 8,148 nets have at least one. By the cell that drives the net, 3,842 buffers hang on scan
flops' outputs, which drive their functional loads and the next flop's scan input. A copy of
done_parity or the two enables per lane would touch about 600 buffers, under 4% of the 16,456.

Congestion of the tree stage
----------------------------

Release 2.1's own global routes leave no overflow, since 124 trunks kept the default rule. The tree
stage's placement routed with the rule on every trunk is judged in r30 (trial T).

What was not done
-----------------

The slack histogram is the flow's extraction, not sign-off's. The count of cells by stage reads the
DEF of each stage, so cells that a stage added and a later stage removed are not seen.
