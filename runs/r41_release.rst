r41: release run of release 3.1 (commit 396437f), SIGNOFF PASS
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 396437f from a clean clone, with an empty build folder
and HOME and the locked limits beside it. It rebuilt release 3.0's layout from its RTL and constraints (the
base's routed ECO equal to release 3.0's final DEF, sha256 4cf7cbc50daf...), applied the flush ECO, rebuilt
release 2.1 from its commit for the frozen comparison (``release21-check: PASS``), and ended::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  frozen       4 of 4 items passed, 449 s
    PASS  rtl          7 of 7 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 2001 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=42590 cell_area_um2=6.1988e+05
      wire_length_um=2.62e+06 power_mw=62.224 setup_slack_ns=0.16713 hold_slack_ns=0.11311
    SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record

The final DEF has sha256 32259c10868c..., the same as the working tree's build of r40. Coverage is 98.37% of
lines and 97.23% of branches. Mutants: 30 of 30 of the whole draw caught (one proved equivalent), 17 of 20
in control logic (one proved equivalent, 100 and 108 set aside by sign-off's rule); 102, 107 and 109 survive,
as in r38. The slack on the new bound of rst_fft_n to its reset synchronizers is +1.173 ns (u_fft_reset) and
+1.598 ns (u_fft_reset_core) at ss.

Every own check passed on the final layout and failed on its bad input, but check-cells, which
``signoff/open_checks`` lists for the buffer count (15,302 against 10,000; the placed cell area of 619,878 um2
passes). The run ended ``signoff: the sign-off command ran, and every own check passed but those listed open
in signoff/open_checks: check-cells``. Among them: check-clocks (insertion clk_core 4.171 ns at ss, -0.003
against release 1.1, and 1.622 ns at ff, -0.031; clk_fft 2.229 ns, +0.039, and 0.871 ns, +0.014; spread 0.207
and 0.114 ns for clk_core, 0.198 and 0.080 ns for clk_fft), the scan flush of all eight chains, equiv-release,
check-overflow, power-report (62.224 mW), views and their read-back, release21-check, release30-check,
check-trunk-rule and check-grid-current (worst 58%, 1.455 of 2.49 mA in a VDD via4).
