r38: release run of release 3.0 (commit bfa2e8e), SIGNOFF PASS
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit bfa2e8e from a clean clone, with an empty build
folder and HOME and the locked limits beside it, in 30 minutes. It rebuilt release 2.1 from its commit
(final DEF equal to r27's, sha256 426aa1699a58...) for the frozen comparison, laid out release 3.0, and
ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed, 242 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: the sign-off command ran, and every own check passed but those listed open in
    signoff/open_checks: check-cells

Every check of sign-off passed, and every own check passed on the final layout and failed on its bad input
but ``make check-cells``, which ``signoff/open_checks`` lists for the buffer count (15,300 against 10,000;
the placed cell area of 619,569 um2 passes). ``signoff/pending`` is empty. The final DEF has sha256
4cf7cbc50daf..., the same as the working tree's build of the same commit. ``runs/signoff.csv`` holds the
run's figures, and ``doc/routed.png`` is its layout.

The flow of this release, against r31's: the routed ECO repairs hold to 0.05 ns (r32, r33); global route
gives back area where setup has room and sizes up the paths that then fail, one cell at a time, and
buffers behind tie cells take buf_4 or larger (r34 to r36); global route anneals the placement, with the
cells on constant nets held, until its last route has no overflow; and the routed ECO evens out each
clock's tree on extracted wires, with no edge slower than the tree's worst, sizes the cells at each root
to release 1.1's insertion, and repairs setup to 0.15 ns (r37).

Before and after
----------------

================================================  ==========================  ==========================
Figure                                            Release 3.0 (r38)           Release 2.1 (r27)
================================================  ==========================  ==========================
Setup, func at ss (sign-off)                      +0.167 ns                   +0.205 ns
Hold, worst corner (sign-off)                     +0.113 ns (ff)              +0.110 ns (ff)
Shift mode, setup / hold                          +3.700 / +0.113 ns          +3.933 / +0.110 ns
Power (sign-off's power_mw)                       62.20 mW                    63.83 mW
All but the macros (make power-report)            28.72 mW                    30.35 mW
Placed cell area (sign-off and make check-cells)  619,569 um2, 59,063 cells   656,762 um2, 61,287 cells
Buffers for timing and limits                     15,300                      16,456
Trunks with the rule / trunks                     415 / 415                   334 / 458
Last global route before detailed routing         0 (stage, after three       0 (ECO; stage of 2.0: 0)
                                                  rounds of annealing), 0
                                                  (ECO)
clk_core mean insertion, ss / ff                  4.171 (-0.003) / 1.622      4.255 (+0.081) / 1.683
                                                  (-0.031)                    (+0.030)
clk_fft mean insertion, ss / ff                   2.229 (+0.039) / 0.871      2.171 (-0.019) / 0.851
                                                  (+0.014)                    (-0.006)
clk_core spread, ss / ff                          0.207 / 0.114 ns            0.299 / 0.132 ns
clk_fft spread, ss / ff                           0.198 / 0.080 ns            0.073 / 0.040 ns
Wire length, vias                                 2,618,849 um, 475,003       2,623,665 um, 477,563
Static IR drop                                    3.066 mV (0.17%)            3.275 mV (0.18%)
Grid current, worst element                       VDD via4, 1.455 of 2.49 mA  VDD via4, 1.478 of 2.49 mA
DRC, LVS, antennas                                clean                       clean
Views read back                                   254 pins, 0 mismatches,     254 pins, 0 mismatches,
                                                  worst arc 6.6 ps            worst arc 6.7 ps
Scan chains                                       1,260 to 1,261 and 654,     1,260 to 1,261 and 654,
                                                  653; flush passes on all 8  653; flush passes on all 8
Coverage, mutants                                 98.36% / 97.21%, 96.7%      98.36% / 97.21%, 96.7%
================================================  ==========================  ==========================

Power by group against release 2.1 (``make power-report``): the repair buffers draw 5.12 mW against 7.12,
the clock tree 7.54 against 8.23, the synthesized logic 4.53 against 4.67, the flops behind gates 8.13
against 8.23, and the other cells of the flow (limit, hold, port and spare cells) 2.32 against 1.03.

What the ECO did on this layout (``10_eco.log``): the evening made 13 changes of size on clk_core's tree
(0.263 to 0.206 ns at ss on extracted wires) and 2 on clk_fft's (0.205 to 0.198 ns); the root trim added
a clkbuf_2 at clk_core's root and sized ``clock_root_1`` from clkbuf_16 to clkbuf_2 (mean 4.166 ns against
the aim of 4.174 ns on estimates). Global route annealed the placement three times after the diodes (4, 3
and 2 tracks before the rounds).

Open
----

- 15,300 buffers for timing and limits against 10,000 (``make check-cells``, listed open).
- The placed cell area meets 620,000 um2 by 431 um2.
- Register copies per lane (DR-33) were not made.
