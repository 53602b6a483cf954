r35: release run of commit ee2c2d9, failed on one net's slew
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ee2c2d9 (the flow of trial X20 of r34) from a clean
clone, with an empty build folder and HOME and the locked limits beside it, in 32 minutes. It ended::

    FAIL  electrical   17 of 19 items passed, 111 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst g_lane[1].u_lane.power_5[0][16]$_DFF_P_/D 0.6464 ns (at most 0.5), ...
            fail slew/shift/ss_100C_1v60: 5 pins over; ...
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL pdsch_rx (not signed off): ...
    signoff: failed: sign-off

Every other check of sign-off passed, the goals among them (cell_area_um2 618,821 against 620,000), and
every own check passed on the layout and failed on its bad input but the two listed open (check-overflow,
13 tracks; check-cells, 15,358 buffers), the power report among those that passed (28.83 mW outside the
macros against 29.5 mW).

The five pins over the limit are one net: ``load_slew35947`` (clkbuf_2), which the limit repair of the
global-route stage had put behind the tie cell ``_70503_``, drives the D inputs of lane 1's
``power_5[0][16]`` and ``power_5[1][16]``, ``u_seq.state[3]`` and ``u_seq.pair_subcarrier[0]`` across the
die, at 0.646 ns in sign-off's timing (``timing/func/ss_100C_1v60/max_slew.rpt``). The flow's timing holds
a tie cell's net constant and reads no slew on it or behind a buffer on it, so neither its limit repairs
nor its reports (``10_eco_limits.rpt`` is empty) saw it. The layout has one such buffer. Commit a687c54
gives every buffer behind a tie cell at least buf_4, at global route and before the ECO's detailed route;
on its layout ``signoff run --only electrical,slack`` passed (19 of 19 and 48 of 48, setup +0.200 ns, hold
+0.098 ns), and run r36 is its release run.

Figures of this layout (sign-off): setup +0.200 ns in func at ss, hold +0.098 ns at ff, power_mw 62.30 mW
(33.47 mW in the macros), IR drop 3.069 mV (0.17%), wire 2,655,657 um, vias 480,266, 59,003 placed cells;
clk_core spread 0.197 ns at ss and mean insertion +0.046 ns, clk_fft 0.184 ns and -0.009 ns (the clock
check).
