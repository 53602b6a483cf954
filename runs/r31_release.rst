r31: release run of release 3.0
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 9b05747 from a clean clone, with an empty build
folder and HOME and the locked limits beside it, in 58 minutes. It rebuilt release 2.1 from its commit
(final DEF equal to r27's) for the frozen comparison, laid out release 3.0, and ended::

    SIGNOFF OPEN pdsch_rx (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OPEN  goals        9 of 10 items passed, 0 s
            fail cell_area_um2: 6.5482e+05 (at most 6.2e+05) [open: release 3.0 places 654,823 um2 against
            620,000; twenty trial layouts missed it (runs r30, r31), ...]
    signoff: the sign-off command ran, and every own check passed but those listed open in
    signoff/open_checks: check-overflow power-report check-cells

Every check of sign-off passed but the area goal, which ``signoff/pending`` lists, and every own check
passed on the layout and failed on its bad input but the three that ``signoff/open_checks`` lists. The
final DEF has sha256 ec18c278d6f20d3a..., the same as the working tree's build on the same commit.
``runs/signoff.csv`` holds the run's figures. The continuous integration passed on a clean clone of the
same commit (11 minutes).

The layout
----------

Release 3.0 is trial U of r30. The placer runs timing-driven and keeps its repair while it places,
so it spreads the cells for the buffers that the limits will need (release 2.1's 15,208 kept buffers and
inverters). Placement then removes its 8,776 buffers; its 6,432 inverters stay, since the command
removes buffers alone, and so do its sizes. The legal placement is repaired for slew, load and fanout
(4,247 buffers in 3,166 nets), then for setup, sizing first (``repair_timing -skip_buffering``) and
buffering where sizing leaves a miss, as are the tree stage and global route. Once the tree is built,
every trunk carries ``clock_trunk``: 411 at the tree, 415 on the final layout, none named, 6 of them with
met2 open in the column channel. The routed ECO trims each root on extracted wires and repairs limits,
setup and hold there; it is the final stage, and release 2.1's trunk ECO is gone.

Cells by kind on the final netlist (``make check-cells``) and by stage, against release 2.1 (r29):

=============================  =================  =================
Kind                           Release 3.0 (r31)  Release 2.1 (r27)
=============================  =================  =================
Synthesized cells              40,393, 531,847    40,402, 523,078
Setup repair buffers           11,925, 73,491     15,815, 93,299
Limit buffers                  2,809, 17,249      641, 4,618
Clock tree cells               914, 17,490        1,029, 20,557
Hold buffers                   2,309, 9,437       2,449, 10,082
Port buffers, spares, ties     524, 4,231         518, 4,044
Antenna diodes                 429, 1,073         433, 1,084
Placed cells, um2              59,303, 654,823    61,287, 656,762
Buffers for timing and limits  14,734             16,456
=============================  =================  =================

==================  ==================  ==================
Stage               Release 3.0 um2     Release 2.1 um2
==================  ==================  ==================
6_place_detail      613,623             605,753
7_cts               635,353             635,174
8_global_route      648,429             650,208
10_eco (final)      654,823             656,762
==================  ==================  ==================

Before and after
----------------

================================================  ==========================  ==========================
Figure                                            Release 3.0 (r31)           Release 2.1 (r27)
================================================  ==========================  ==========================
Setup, func at ss (sign-off)                      +0.219 ns                   +0.205 ns
Hold, worst corner (sign-off)                     +0.132 ns (ff)              +0.110 ns (ff)
Power (sign-off's power_mw)                       63.56 mW                    63.83 mW
All but the macros (make power-report)            30.07 mW                    30.35 mW
Placed cell area (sign-off and make check-cells)  654,823 um2                 656,762 um2
Buffers for timing and limits                     14,734                      16,456
Trunks with the rule / trunks                     415 / 415                   334 / 458
Last global route before detailed routing         18 tracks (stage), 0 (ECO)  0 (ECO; stage of 2.0: 0)
clk_core mean insertion, ss / ff                  4.200 (+0.026) / 1.636      4.255 (+0.081) / 1.683
clk_fft mean insertion, ss / ff                   2.176 (-0.014) / 0.852      2.171 (-0.019) / 0.851
clk_core spread, ss / ff                          0.248 / 0.132 ns            0.299 / 0.132 ns
clk_fft spread, ss / ff                           0.149 / 0.075 ns            0.073 / 0.040 ns
Wire length, vias                                 2,635,323 um, 469,917       2,623,665 um, 477,563
Static IR drop                                    3.178 mV (0.18%)            3.275 mV (0.18%)
Grid current, worst element                       VDD via4, 1.468 of 2.49 mA  VDD via4, 1.478 of 2.49 mA
DRC, LVS, antennas                                clean                       clean
Views read back                                   254 pins, 0 mismatches,     254 pins, 0 mismatches,
                                                  worst arc 6.5 ps            worst arc 6.7 ps
Scan chains                                       1,260 to 1,261 and 654,     1,260 to 1,261 and 654,
                                                  653; flush passes on all 8  653; flush passes on all 8
Coverage, mutants                                 98.36% / 97.21%, 96.7%      98.36% / 97.21%, 96.7%
================================================  ==========================  ==========================

Power by group (``make power-report`` against ``runs/r27_power.json``): the clock tree draws 7.56 mW
against 8.23, the setup repair buffers 6.04 against 7.12, the other flow cells (limit, hold, port and
spare cells) 2.22 against 1.03, the synthesized logic 4.91 against 4.67, and the flops and gates are
unchanged. The 2,168 more limit buffers take back about half of what the fewer repair buffers save.

Open
----

- Placed cell area 654,823 um2 against 620,000 (sign-off's goal, listed in ``signoff/pending``) and
  14,734 buffers against 10,000 (``make check-cells``). The placer's inverters and sizes stay, and the
  legal placement's own repair adds 4,247 limit buffers and 6,824 setup buffers while it removes 3,835.
- 18 tracks of overflow on 18 gcell edges at the global-route stage's last route before detailed
  routing (``make check-overflow``), with the rule on every trunk; the routed ECO's routes leave none,
  and detailed routing left no marker.
- All but the macros take 30.07 mW against 29.5 (``make power-report``).
- Register copies per lane (DR-33) were not made; the RTL and the function are release 2.1's, so
  ``make equiv-release`` still lists the register words that differ from release 1.1 (157 to 173 a run,
  no port), and no register differs from release 2.1's RTL.
- The clk_core spread meets 0.25 ns with 2 ps to spare.
- Sign-off's frozen comparison keeps ports, pins, pin order and outline against release 2.1's rebuilt
  DEF; its ``nets_rerouted`` figure (73,762) counts a new layout and has no goal.
