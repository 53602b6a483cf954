r17: release run of 1.1 from a clean clone
==========================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 183e7c2, in a clean clone with an
empty build folder and an empty home folder. It built every stage from committed files: release
1.0's start with ``make start`` (the final DEF's sha256 373fc4b9..., equal to run r14's), the
synthesis of the new RTL, the patch netlist, the patch stages ``11_patch`` to ``14_patch_close``, the
merged GDS, the whole sign-off, every own check with its bad input, and the hand-off views with their
read-back. The continuous integration (``.ci/run``) passed on a second clean clone of the same
commit in 20 minutes.

What changed since r16, and why
-------------------------------

Run r16's last repair sized 13 start cells and moved 32 to recover release 1.0's path from
``u_phase.frequency[1]`` to ``u_phase.theta[22]``. The cause lay before it: the patch's timed global
placement ran its own buffering before the nets between start cells were kept, removed isolation
buffers and put four inverters on ``frequency[1]``'s output. Commit 183e7c2 keeps the nets between
start cells and isolation buffers, and the 314 isolation buffers themselves, from the placement and
from every repair (they are released only while new flops join the clock leaves), and the last
repair lets a cell off the repaired paths move only where a buffer sized beforehand overlaps it
(room 0; one such neighbour in this run); cells on the paths within 0.15 ns of failing may still be
sized and legalised. The flow's own figures, with sign-off's extraction rules, from this run's stage
logs::

  patch repaired at placement: func_slow    setup WNS   0.129 TNS     0.000 (0)  hold WNS   0.467 TNS     0.000 (0)
  patch routed globally:       func_slow    setup WNS   0.075 TNS     0.000 (0)  hold WNS   0.484 TNS     0.000 (0)
  patch before repair:         func_slow    setup WNS  -0.262 TNS    -1.584 (12)  hold WNS   0.512 TNS     0.000 (0)
  patch repaired:              func_slow    setup WNS  -0.063 TNS    -0.212 (6)  hold WNS   0.526 TNS     0.000 (0)
  patch closed:                func_slow    setup WNS   0.072 TNS     0.000 (0)  hold WNS   0.590 TNS     0.000 (0)
  patch closed:                func_fast    setup WNS   3.831 TNS     0.000 (0)  hold WNS   0.151 TNS     0.000 (0)
  patch closed:                shift_slow   setup WNS   3.027 TNS     0.000 (0)  hold WNS   0.590 TNS     0.000 (0)

Before the fix, the same stages of r16's layout, rebuilt from commit 0c9a467, gave +0.041 ns at
placement and -0.134 ns after the repair. The last stage sized or moved these start cells, each
named in the frozen check's exceptions with that reason::

  repaired _52829_ sized from sky130_fd_sc_hd__fa_1 to sky130_fd_sc_hd__fa_2
  repaired _53328_ sized from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_2, moved from 1590680 655520 to 1589760 655520
  repaired _53329_ moved from 1589300 655520 to 1588380 655520
  repaired _57333_ sized from sky130_fd_sc_hd__a21oi_1 to sky130_fd_sc_hd__a21oi_2
  repaired rebuffer15212 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__clkbuf_1
  repaired rebuffer29923 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_6
  repaired load_slew31010 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4, moved from 720820 595680 to 720820 592960
  repaired load_slew31011 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4, moved from 475640 595680 to 474720 595680

``load_slew31010`` and ``load_slew31011`` are the two buffers that r16's electrical check named; the
flow settings size them for that reason. The ECO's incremental global route left 898 tracks of
overflow on 777 gcell edges (836 on 753 in r16), and detailed routing 0 markers.

Sign-off
--------

The sign-off command gave (excerpt)::

  PASS  frozen       7 of 7 items passed, 641 s
        note: placement: frozen.except allows 885 changes
        note: clock_tree: frozen.except allows 166 changes
  PASS  rtl          7 of 7 items passed, 1596 s
        note: not a full proof: 669 of 27133 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2964 s
  figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=44135 die_area_um2=4.0859e+06
  core_area_um2=4.043e+06 cell_area_um2=6.8081e+05 wire_length_um=2.9843e+06 power_mw=88.105
  period_ns=12.5 setup_slack_ns=0.13046 hold_slack_ns=0.14138
  SIGNOFF PASS pdsch_rx: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check compares the locked limits with their source, which a clean clone does not have, so
it did not apply here. Run on its own in the working tree of the same
commit (``signoff run signoff/pdsch_rx.toml --only lock``), it passed: ``PASS lock 2 of 2 items
passed``. ``--record`` renewed ``runs/signoff.csv`` with the figures above.

The frozen check against the rebuilt release 1.0 layout found no change outside its 1,041 named
exceptions: 5,109 cells added, 881 removed, 7 resized, 4 moved and 9,787 nets rerouted.

Sign-off's worst setup path at ss (+0.131 ns) runs from the demapper's ready input ``dm_ready``,
whose input delay of 6.25 ns sign-off counts from the latest clk_core arrival, through the input
buffer and a ripple of full adders (1.03, 0.77, 0.76, 1.09 ns the largest stages) to the credit
counter ``u_seq.credits[3]``. Release 1.0's pilot derotation path, ``u_pilot.load_bits[0]`` to
``u_pilot.add_observed[11]``, follows at +0.168 ns (+0.167 ns in r16). The worst hold path at ff
(+0.141 ns) is a lane's shift of the symbol index, ``g_lane[1].u_lane.symbol_4[3]`` to
``symbol_5[3]``, flop to flop, as in r16.

Own checks
----------

Each passed on the final layout and failed on its bad input, in this run:

* floorplan and scan targets: chains of 1,252, 1,258, 1,273, 1,274, 1,258 and 1,253 clk_core flops
  (1.8% apart) and 654, 653 clk_fft flops; the bad edits failed six items;
* clock spread: clk_core 0.208 ns at ss and 0.131 ns at ff, insertion 4.071 / 4.174 / 4.279 ns at ss;
  clk_fft 0.057 and 0.036 ns; two delayed leaves failed it;
* scan flush: all eight chains shift a 64-bit pattern in exactly their length; the netlist with two
  swapped and one cut link failed three chains;
* four-state reset: no unknown control output; the bad netlist gave 201 unknown samples;
* cells that drive nothing: 0 but the 240 recorded spares; one cut output failed it;
* feed points: 128 on VDD and 130 on VSS match the layout; the copy with one dropped failed;
* spare record (240 spares) and frozen exceptions (1,041): both match; one moved spare and one
  dropped name failed;
* equivalence of the spliced netlist with the RTL: proved register by register; one gate changed
  four gates before ``g_lane[0].u_lane.imag_5[0][12]`` left it unproved (exit 2), which fails;
* hand-off views written again from this layout and read back: the LEF against the final DEF, 254 pins and 0 mismatches; every model arc within 7.2 ps
  of flat timing at the three corners (tolerance 10 ps); the edited views failed four items.

``make signoff`` took 82 minutes: 6 for release 1.0's start, 10 for the patch stages and the GDS, 50
for the sign-off command and 17 for the own checks and the views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13, r14)
     - Release 1.1 (r16)
     - Release 1.1 (r17)
   * - Setup slack, func, ss_100C_1v60
     - +0.152 ns
     - +0.167 ns
     - +0.130 ns
   * - Setup slack, shift, ss_100C_1v60
     - +3.298 ns
     - +3.209 ns
     - +3.171 ns
   * - Hold slack, worst corner (ff_n40C_1v95)
     - +0.129 ns
     - +0.140 ns
     - +0.141 ns
   * - Clock skew (sign-off), clk_core latency
     - 0.268 ns, 4.21 ns
     - 0.259 ns, 4.25 ns
     - 0.254 ns, 4.26 ns
   * - Placed cells, cell area
     - 62,381, 652,568 um2
     - 66,495, 679,515 um2
     - 66,609, 680,814 um2
   * - Wire length
     - 2,739,200 um
     - 2,976,263 um
     - 2,984,260 um
   * - Power (estimate), IR drop VDD / VSS
     - 87.2 mW, 0.23% / 0.23%
     - 88.1 mW, 0.24% / 0.24%
     - 88.1 mW, 0.24% / 0.24%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Start cells resized, moved (frozen check)
     - (the start)
     - 13, 32
     - 7, 4
   * - Cells added, removed; nets rerouted (frozen check)
     - (the start)
     - 4,995, 881; 9,496
     - 5,109, 881; 9,787
   * - Overflow of the last global route
     - 287 tracks
     - 836 tracks on 753 edges
     - 898 tracks on 777 edges
   * - Compare points on random cycles (rtl)
     - 676 of 26,857
     - 672 of 27,133
     - 669 of 27,133
