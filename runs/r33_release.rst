r33: release run of commit a59312d (routed ECO with its own hold margin)
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit a59312d from a clean clone, with an empty build
folder and HOME, in 31 minutes. The commit is release 3.0's flow of r31 with the routed ECO's hold margin
at 0.05 ns (trial X10 of r32). The clone stood in a folder without the locked limits beside it, so
sign-off's lock check had nothing to compare and was not applicable; ``signoff run --only lock`` on a
second clone of the same commit, with the limits beside it, passed (3 of 3). The run ended::

    SIGNOFF OPEN pdsch_rx (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
    OPEN  goals        9 of 10 items passed, 0 s
            fail cell_area_um2: 6.4915e+05 (at most 6.2e+05) [open: ...]
    signoff: the sign-off command ran, and every own check passed but those listed open in
    signoff/open_checks: check-overflow power-report check-cells

Every check of sign-off passed but the area goal, and every own check passed and failed on its bad input
but the three listed open. The final DEF (sha256 f77137163048...) equals trial X10's and the working
tree's build of the same commit.

========================================  =====================  =====================
Figure                                    r33 (a59312d)          r31 (9b05747)
========================================  =====================  =====================
Setup, func at ss (sign-off)              +0.219 ns              +0.219 ns
Hold, worst corner (sign-off)             +0.085 ns (ff)         +0.132 ns (ff)
Power (sign-off's power_mw)               63.33 mW               63.56 mW
All but the macros (make power-report)    29.85 mW               30.07 mW
Placed cell area, cells                   649,154 um2, 57,853    654,823 um2, 59,303
Buffers for timing and limits             14,730                 14,734
Hold buffers                              863                    2,309
Last global route before detailed         18 tracks              18 tracks
routing
clk_core spread at ss / ff                0.246 / 0.131 ns       0.248 / 0.132 ns
clk_core mean insertion at ss             4.199 ns (+0.025)      4.200 ns (+0.026)
Static IR drop                            3.159 mV (0.18%)       3.178 mV (0.18%)
Grid current, worst element               VDD via4, 1.465 of     VDD via4, 1.468 of
                                          2.49 mA                2.49 mA
Wire length, vias                         2,626,487 um, 463,514  2,635,323 um, 469,917
========================================  =====================  =====================

The hold buffers that the ECO no longer adds were 5,669 um2 and 0.22 mW outside the macros. The area goal,
the buffers, the overflow and the power outside the macros stayed open on this commit; run r34 took them
on.
