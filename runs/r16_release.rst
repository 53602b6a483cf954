r16: release run of 1.1
=======================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit ebd0533, in the working tree where
run r15 had built the stages, so the patch stages were not run again for it. Release 1.0's start
came from ``make start``, whose DEF equals run r14's. The continuous integration ran the same flow up
to the patched placement from a clean clone (commit 26ca972, ``.ci/run``, 29 minutes, passed); the
stages after placement and the whole sign-off were not run from a clean clone of this commit, because
the session's time did not allow a second full build after the last fixes.

Three fixes came between r15 and this run, each from a sign-off check:

* The clock check failed at tt_025C_1v80 on 479 clock pins over 150 ps, the worst at a spare
  flip-flop's clock pin (882 ps): spare flops legalised at their grid points hung on leaves whose
  boxes lay far away. Each spare flop now takes its leaf first and stands in that leaf's box.
* The electrical check failed on the net of ``load_slew31011`` (0.511 ns against 0.5 ns at ss), which
  the patch's isolation buffer had joined, and then on the net into it (0.515 ns). The last stage
  sizes both buffers up to buf_4, named in the flow settings with that reason.

The sign-off command gave::

  PASS  frozen       7 of 7 items passed, 725 s
        note: placement: frozen.except allows 913 changes
        note: clock_tree: frozen.except allows 166 changes
  PASS  rtl          7 of 7 items passed, 1772 s
        note: not a full proof: 672 of 27133 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 3028 s
  figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=44135 die_area_um2=4.0859e+06
  core_area_um2=4.043e+06 cell_area_um2=6.7952e+05 wire_length_um=2.9763e+06 power_mw=88.097
  period_ns=12.5 setup_slack_ns=0.16681 hold_slack_ns=0.1397
  SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` renewed ``runs/signoff.csv`` with these figures, which the patch moves by design (cell
area +4%, wire +9%, synthesized cells of the spliced netlist 44,135 against 42,576). The frozen
check's figures are 4,995 cells added, 881 removed, 13 resized, 32 moved and 9,496 nets rerouted.
The own checks passed on the final layout and failed on their bad inputs: floorplan and scan targets
(chains 1,252 to 1,275 and 654, 653 flops, 1.8% apart), clock spread (clk_core 0.217 ns at ss,
insertion 4.068 to 4.285 ns; 0.132 ns at ff), scan flush through all eight chains, four-state reset,
cells that drive nothing (0 but the 240 recorded spares), feed points, spare record, frozen
exceptions, the spliced netlist's equivalence with the RTL, and the hand-off views written again from the patched layout and read back (LEF against the
final DEF: 254 pins, 0 mismatches; model arcs within 7.6 ps of flat timing at all three corners).
``make signoff`` took 69 minutes. The patch stage's global route of this layout left 836 tracks of
overflow on 753 gcell edges (843 on 749 in r15), and detailed routing 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13, r14)
     - Release 1.1 (r16)
   * - Setup slack, func, ss_100C_1v60
     - +0.152 ns
     - +0.167 ns
   * - Setup slack, shift, ss_100C_1v60
     - +3.298 ns
     - +3.209 ns
   * - Hold slack, worst corner (ff_n40C_1v95)
     - +0.129 ns
     - +0.140 ns
   * - Clock skew (sign-off), clk_core latency
     - 0.268 ns, 4.21 ns
     - 0.259 ns, 4.25 ns
   * - Placed cells, cell area
     - 62,381, 652,568 um2
     - 66,495, 679,515 um2
   * - Wire length
     - 2,739,200 um
     - 2,976,263 um
   * - Power (estimate), IR drop VDD / VSS
     - 87.2 mW, 0.23% / 0.23%
     - 88.1 mW, 0.24% / 0.24%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - Compare points on random cycles (rtl)
     - 676 of 26,857
     - 672 of 27,133

Sign-off's worst setup path at ss (+0.167 ns) is release 1.0's pilot derotation again, from
``u_pilot.load_bits[0]`` through the reference bit's xnor and a ripple of full adders (1.11, 0.94,
0.92, 0.89 ns the largest stages) to ``u_pilot.add_observed[11]``. The worst hold path at ff
(+0.140 ns) is a lane's shift of the symbol index, ``g_lane[1].u_lane.symbol_4[3]`` to
``symbol_5[3]``, flop to flop. The flow's own worst setup path after the patch runs from
``u_phase.frequency[1]`` to ``u_phase.theta[22]`` (release 1.0's subframe advance, +0.067 ns on the
flow's extraction), and the new logic's worst from ``u_track.u_interp.phase_select`` through the
table to ``u_track.sine`` and ``cosine``.
