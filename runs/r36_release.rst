r36: release run of commit a687c54, SIGNOFF PASS
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit a687c54 from a clean clone, with an empty build
folder and HOME and the locked limits beside it, in 31 minutes. The commit is r35's flow with every buffer
behind a tie cell at buf_4 or larger. It ended::

    SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: the sign-off command ran, and every own check passed but those listed open in
    signoff/open_checks: check-overflow check-cells

Every check of sign-off passed, the lock check, the goals (placed cell area 618,824 um2 against 620,000,
power_mw 62.30 against 63.8, setup +0.200 ns against +0.10) and the electrical check that r35 failed among
them, and every own check passed on the layout and failed on its bad input but the two listed open:

- ``make check-overflow``: 13 tracks on 13 gcell edges at the global-route stage's last route before
  detailed routing, all under the notch's south edge; none at the routed ECO's routes.
- ``make check-cells``: 15,358 buffers for timing and limits against 10,000; the placed cell area passes.

The final DEF has sha256 7ed7d742004c....

Before and after
----------------

================================================  ==========================  ==========================
Figure                                            r36 (a687c54)               r31 (9b05747)
================================================  ==========================  ==========================
Setup, func at ss (sign-off)                      +0.200 ns                   +0.219 ns
Hold, worst corner (sign-off)                     +0.098 ns (ff)              +0.132 ns (ff)
Shift mode, setup / hold                          +3.992 / +0.098 ns          +4.083 / +0.132 ns
Power (sign-off's power_mw)                       62.30 mW                    63.56 mW
All but the macros (make power-report)            28.83 mW                    30.07 mW
Placed cell area (sign-off and make check-cells)  618,824 um2, 59,003 cells   654,823 um2, 59,303 cells
Buffers for timing and limits                     15,358                      14,734
Last global route before detailed routing         13 tracks (stage), 0 (ECO)  18 tracks (stage), 0 (ECO)
clk_core mean insertion, ss / ff                  4.220 (+0.046) / 1.643      4.200 (+0.026) / 1.636
clk_fft mean insertion, ss / ff                   2.181 (-0.009) / 0.854      2.176 (-0.014) / 0.852
clk_core spread, ss / ff                          0.197 / 0.098 ns            0.248 / 0.132 ns
clk_fft spread, ss / ff                           0.184 / 0.084 ns            0.149 / 0.075 ns
Wire length, vias                                 2,655,656 um, 480,265       2,635,323 um, 469,917
Static IR drop                                    3.069 mV (0.17%)            3.178 mV (0.18%)
Grid current, worst element                       VDD via4, 1.454 of 2.49 mA  VDD via4, 1.468 of 2.49 mA
================================================  ==========================  ==========================

Power by group against release 2.1 (``make power-report``): the repair buffers of the flow draw 5.20 mW
against 7.12, the clock tree 7.56 against 8.23, the synthesized logic 4.54 against 4.67, the flops behind
gates 8.14 against 8.23, and the other cells of the flow (limit, hold, port and spare cells) 2.30 against
1.03.
