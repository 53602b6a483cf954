r18: release run of 1.1 with no start cell changed
==================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit ce0c0db, in a clean clone with an
empty build folder and an empty home folder, as r17 was. It built every stage from committed files:
release 1.0's start with ``make start`` (the final DEF's sha256 373fc4b9..., equal to run r14's),
the synthesis of the new RTL, the patch netlist, the patch stages ``11_patch`` to
``14_patch_close``, the merged GDS, the whole sign-off, every own check with its bad input, and the
hand-off views with their read-back. Commit e634a3c (the legalisation shared in one procedure)
rebuilds the same patched database and final DEF byte for byte. The continuous integration
(``.ci/run``) passed on a second clean clone of the same commit in 24 minutes, run beside it.

What changed since r17, and why
-------------------------------

The aim of the patch is that no start cell moves. In r17 the last repair still sized 7 start cells and
moved 4, for two causes:

* The last repair could size start cells on the paths within 0.15 ns of failing, and the legaliser
  moved some of them for their larger size. Since commit 183e7c2 keeps the start nets and the
  isolation buffers through the earlier repairs, the new cells alone close these paths: commit
  6861349 locks every start cell in the last repair as in the others, and the stage fails if one was
  sized, moved or removed. A copy of the stage that sizes ``load_slew31011`` after the repair failed
  as it must (``patch close: the repair changed 1 start cells``); that copy is not committed.
* ``load_slew31010`` and ``load_slew31011`` were sized up because sign-off's electrical check read
  their nets over 0.5 ns. They belong to a release 1.0 chain of buffers from a tie cell to
  ``u_track.u_interp.high_weight_held[8]``, whose nets run about 260 um each and which the flow's
  timer takes as constant and does not time. With the drivers left as they were, sign-off read
  0.524 ns at ss on the net of ``load_slew31011`` and, with that net split, 0.511 ns on the net of
  ``load_slew31010``, in two partial sign-off runs on the working tree (frozen, slack, electrical,
  clocks, placement, routing and corners; not kept as run records), whose electrical check gave::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_track.u_interp.high_weight_held[8]$_DFF_P_/D 0.5243 ns (at most 0.5), load_slew31011/X 0.524 ns (at most 0.5)
    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew31011/A 0.5113 ns (at most 0.5), load_slew31010/X 0.511 ns (at most 0.5)

  None of the three drivers has room in its row for a larger size. The patch stage now splits the
  nets of ``load_slew31009``, ``load_slew31010`` and ``load_slew31011`` with a buffer of its own at
  the middle of each wire (``eco_split_0`` to ``eco_split_2``), legalised with every other cell
  locked and kept from repair.

The flow's own figures, with sign-off's extraction rules, from this run's stage logs::

  patch repaired at placement: func_slow    setup WNS   0.129 TNS     0.000 (0)  hold WNS   0.467 TNS     0.000 (0)
  patch routed globally:       func_slow    setup WNS   0.071 TNS     0.000 (0)  hold WNS   0.483 TNS     0.000 (0)
  patch before repair:         func_slow    setup WNS  -0.248 TNS    -1.404 (12)  hold WNS   0.505 TNS     0.000 (0)
  patch repaired:              func_slow    setup WNS  -0.105 TNS    -0.241 (5)  hold WNS   0.526 TNS     0.000 (0)
  patch closed:                func_slow    setup WNS   0.065 TNS     0.000 (0)  hold WNS   0.595 TNS     0.000 (0)
  patch closed:                func_fast    setup WNS   3.831 TNS     0.000 (0)  hold WNS   0.151 TNS     0.000 (0)
  patch closed:                shift_slow   setup WNS   3.020 TNS     0.000 (0)  hold WNS   0.595 TNS     0.000 (0)

The last stage logged ``patch close: 61500 start cells locked`` and ``patch close: no start cell
sized, moved or removed``; its record ``patch_close_cells.txt`` is empty, and the frozen check's
exceptions lose the four repaired cells of r17 (1,037 names: 10 removed, 871 swept, 108 flops, 48
spare flops). The ECO's incremental global route left 919 tracks of overflow on 799 gcell edges (898
on 777 in r17), and detailed routing 0 markers.

Sign-off
--------

The sign-off command gave (excerpt)::

  PASS  frozen       7 of 7 items passed, 694 s
        note: placement: frozen.except allows 881 changes
        note: clock_tree: frozen.except allows 166 changes
  PASS  rtl          7 of 7 items passed, 1698 s
        note: not a full proof: 669 of 27133 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2890 s
  figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=44135 die_area_um2=4.0859e+06
  core_area_um2=4.043e+06 cell_area_um2=6.8095e+05 wire_length_um=2.9846e+06 power_mw=88.112
  period_ns=12.5 setup_slack_ns=0.12715 hold_slack_ns=0.14145
  SIGNOFF PASS pdsch_rx: 29 passed; not applicable: lock, rebuilt, levels, faults, record

As in r17, the lock check did not apply in the clean clone, which lacks the locked limits' source;
run on its own in the working tree of the same commit (``signoff run signoff/pdsch_rx.toml --only
lock``), it passed. ``--record`` renewed ``runs/signoff.csv`` with the figures above.

The frozen check against the rebuilt release 1.0 layout found no change outside its 1,037 named
exceptions: 5,137 cells added, 881 removed, 0 resized, 0 moved and 9,817 nets rerouted. No start cell
was sized or moved.

Sign-off's worst setup path at ss (+0.127 ns) runs from the demapper's ready input ``dm_ready``,
whose input delay of 6.25 ns sign-off counts from the clock arrival at a clk_core register (4.469 ns),
through the input buffers and a ripple of full adders (1.03, 0.77, 0.76, 1.09 ns the largest stages)
to the credit counter ``u_seq.credits[3]``, as in r17 (+0.130 ns). Release 1.0's pilot derotation
path, ``u_pilot.load_bits[0]`` to ``u_pilot.add_observed[11]``, follows at +0.168 ns. The worst hold
path at ff (+0.141 ns) is a lane's shift of the symbol index, ``g_lane[1].u_lane.symbol_4[3]`` to
``symbol_5[3]``, flop to flop.

Own checks
----------

Each passed on the final layout and failed on its bad input, in this run:

* floorplan and scan targets: chains of 1,252, 1,258, 1,273, 1,274, 1,258 and 1,253 clk_core flops
  (1.8% apart) and 654, 653 clk_fft flops; the bad edits failed six items;
* clock spread: clk_core 0.210 ns at ss and 0.132 ns at ff, insertion 4.070 / 4.174 / 4.279 ns at ss;
  clk_fft 0.057 and 0.036 ns; two delayed leaves failed it;
* scan flush: all eight chains shift a 64-bit pattern in exactly their length; the netlist with two
  swapped and one cut link failed three chains;
* four-state reset: no unknown control output; the bad netlist gave 201 unknown samples;
* cells that drive nothing: 0 but the 240 recorded spares; one cut output failed it;
* feed points: 128 on VDD and 130 on VSS match the layout; the copy with one dropped failed;
* spare record (240 spares) and frozen exceptions (1,037): both match; one moved spare and one
  dropped name failed;
* equivalence of the spliced netlist with the RTL: proved register by register; one changed gate
  left it unproved (exit 2), which fails;
* hand-off views written again from this layout and read back: the LEF against the final DEF, 254 pins
  and 0 mismatches; every model arc within 7.7 ps of flat timing at the three corners (tolerance
  10 ps); the edited views failed four items.

``make signoff`` took 85 minutes, with the continuous integration running beside it: 7 for release
1.0's start, 11 for the patch stages and the GDS, 48 for the sign-off command and 18 for the own
checks and the views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13, r14)
     - Release 1.1 (r17)
     - Release 1.1 (r18)
   * - Setup slack, func, ss_100C_1v60
     - +0.152 ns
     - +0.130 ns
     - +0.127 ns
   * - Setup slack, shift, ss_100C_1v60
     - +3.298 ns
     - +3.171 ns
     - +3.162 ns
   * - Hold slack, worst corner (ff_n40C_1v95)
     - +0.129 ns
     - +0.141 ns
     - +0.141 ns
   * - Clock skew (sign-off), clk_core latency
     - 0.268 ns, 4.21 ns
     - 0.254 ns, 4.26 ns
     - 0.256 ns, 4.26 ns
   * - Placed cells, cell area
     - 62,381, 652,568 um2
     - 66,609, 680,814 um2
     - 66,637, 680,947 um2
   * - Wire length
     - 2,739,200 um
     - 2,984,260 um
     - 2,984,626 um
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
     - 7, 4
     - 0, 0
   * - Cells added, removed; nets rerouted (frozen check)
     - (the start)
     - 5,109, 881; 9,787
     - 5,137, 881; 9,817
   * - Overflow of the last global route
     - 287 tracks
     - 898 tracks on 777 edges
     - 919 tracks on 799 edges
   * - Compare points on random cycles (rtl)
     - 676 of 26,857
     - 669 of 27,133
     - 669 of 27,133
