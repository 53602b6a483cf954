r15: release 1.1 as a functional ECO on the release 1.0 layout
==============================================================

This run built release 1.1 from the release 1.0 layout. ``make start`` unpacked commit 3919297 and ran
its own flow in a clean environment. The final DEF's sha256 was 373fc4b9..., the same as run r14's,
so the start is the released layout. The new RTL (commit cd18464, DR-16 and DR-17) was synthesized
with release 1.0's settings, 43,858 cells against 42,576.

The equivalence run between the two syntheses (``make patch-netlist``) ended as expected with a
difference (exit 2). It named 328 to 331 registers, depending on the run, 160 to 163 of them in
phase_acc and est_track. The others were in the lanes, where the two syntheses merged equal
registers (the copies of the rotation registers) in different ways; no lane RTL changed, and the
proof below shows that the lanes' release 1.0 cones stay right. Once some registers have no partner
the checker decides only part of the other points, so the patch takes the whole vector of each flagged
register: 134 changed registers (accumulator, lane_phase, two offsets, saved_offset, cosine and sine),
108 new ones (estimate_phase, symbol_step, estimate_index, phase_select, first_odd, and bit 0 of
pair_subcarrier, which the new step compare reads), and the 10 bits of middle_phase removed. Bit 23
of F is unread now, but its vector stays, so it keeps its cell, as the RTL does. 2,824 cells of the
new synthesis were copied. Spliced into release 1.0's synthesis, with 1,363 gates swept, the netlist
is proved equal to the new RTL register by register with both syntheses' stages as hints (39 s).

The patch on the layout (stage ``11_patch``) created 2,932 cells, read 314 start outputs through
buffers of their own, removed the 10 registers (their chains bridged) and swept 871 gates that drove
nothing. It added 240 spare cells in 24 clusters and inserted the new flops into the clk_core chains,
which now hold 1,252 to 1,275 flops (1.8% apart; clk_fft 654 and 653, unchanged). No start cell moved
in this stage, which fails if one does. Global routing of the touched nets left 843 tracks of
overflow on 749 gcell edges, against 287 in release 1.0's global route; detailed routing ends with 0
markers.

Closing timing took these steps, each from a result read in the reports:

* The new gates first sat where their inputs averaged, all in the est_track corner by the notch,
  which global routing saw at 413% of its capacity. Incremental placement at a density of 0.6, timed,
  with the start cells locked, spread them (overflow 553 to 843 tracks in the later runs).
* The new flops hung on the nearest clock leaf. Leaves were taken from any net that fed a clock pin,
  so some were high in the tree, where clock gates sit (1.67 ns against 4.3 ns). One leaf took 46
  sinks and 1.68 ns of slew. est_track's new flops stood 1 mm from every leaf of its gated tree. A
  leaf is now a net that feeds flip-flops alone, each takes two added sinks at most, leaves with
  little slack at their flops are passed over, and each new flop is placed among the leaves of its
  tree beside the start registers that it feeds, on the earliest leaf within 60 um.
* Start outputs that new gates read are buffered for them, and repair at placement may not buffer
  nets between start cells, so the release 1.0 paths keep their loads.
* After routing, the release 1.0 path from F to theta still missed setup by up to 0.19 ns, since the
  router moved its neighbours. The last stage (``14_patch_close``) lets repair size the start cells
  on the paths within 0.15 ns of failing and move their neighbours aside, and records each of them.

The stages gave, at the slow corner with the flow's extraction (sign-off's slow rules)::

  patch routed globally: func_slow    setup WNS  -0.238 TNS    -0.478 (3)  hold WNS  -0.297 TNS    -0.742 (3)
  patch before repair:   func_slow    setup WNS  -0.681 TNS    -4.026 (16) hold WNS  -0.204 TNS    -0.401 (2)
  patch repaired:        func_slow    setup WNS  -0.190 TNS    -0.267 (4)  hold WNS   0.590 TNS     0.000 (0)
  patch closed:          func_slow    setup WNS   0.058 TNS     0.000 (0)  hold WNS   0.590 TNS     0.000 (0)
  patch closed:          func_fast    setup WNS   3.830 TNS     0.000 (0)  hold WNS   0.152 TNS     0.000 (0)
  patch closed:          shift_slow   setup WNS   3.069 TNS     0.000 (0)  hold WNS   0.590 TNS     0.000 (0)

The last stage sized or moved these start cells, among others that its record lists (44 moved or
removed, named in the frozen check's exceptions)::

  repaired _52591_ sized from sky130_fd_sc_hd__nor2_2 to sky130_fd_sc_hd__nor2_4, moved from 1544680 636480 to 1543300 636480
  repaired _53187_ sized from sky130_fd_sc_hd__o21ai_1 to sky130_fd_sc_hd__o21ai_2, moved from 1587460 601120 to 1586080 601120
  repaired _53234_ sized from sky130_fd_sc_hd__o22a_1 to sky130_fd_sc_hd__o22a_4, moved from 1599880 598400 to 1592520 606560

Sign-off's frozen check on the final layout, against the rebuilt start, with the generated
exceptions, and its slack check::

  PASS  frozen       7 of 7 items passed, 215 s
        note: placement: frozen.except allows 925 changes
        note: clock_tree: frozen.except allows 166 changes
  PASS  slack        48 of 48 items passed, 225 s

The worst setup path at the slow corner (flow's extraction) runs from ``u_phase.frequency[1]`` to
``u_phase.theta[22]``, the subframe advance of release 1.0, through a ripple of full adders. The new
logic's own worst paths run from ``u_track.u_interp.phase_select`` through the table to
``u_track.sine`` and ``cosine``, and from ``prepare_hop`` through the offset select and the
three-input sum to ``u_phase.estimate_phase``. Next time, form the estimate phases a cycle later
and the table's select a cycle earlier, each a register stage that latency does not see.

Not done in this run: the whole sign-off and the own checks on this layout, which run r16 makes
from a clean clone.
