r25: release run of 2.0 with the power and overflow targets met
================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit b3eb352, in a clean clone with an empty
build folder, an empty home folder and the locked limits beside it, so that sign-off's lock check
applied. It rebuilt release 1.1 from commit e223171 and checked its final DEF against run r18's
(sha256 20d7e623...), synthesized the RTL of release 2.0, ran the flow to the merged GDS, the whole
sign-off, every own check with its bad input, the power report and the hand-off views with their
read-back. It took 80 minutes and ended with exit 0 (``make signoff``'s last line: "the sign-off command and every own check passed but those listed open in signoff/pending: none; own items still pending: none"). The continuous integration (``.ci/run``, with the locked limits beside the
clone) passed on the same commit in 8 minutes.

The layout is byte for byte that of trial c4 of run r24 (the same final DEF, sha256 6022603154d5...),
built in the working tree at the same thread count.

What changed since r23
----------------------

* RTL (commits 21e4ce2, 2236039): the pilot sums behind eight gates, one for each bank and group of
  six grid places, as a packed array; each lane's estimate and accumulator registers loading only
  from the macro that the pair read.
* Flow (commits b3eb352, 687a5db): a soft blockage before the column channel's mouth, met4 straps
  54.28 um apart, routability-driven placement at the router's adjustments, global routes by
  congestion alone, clock nets without the double-spacing rule, the clock trim of the routed ECO,
  and the overflow check among make signoff's own checks (commit b47ca23).
* The pending list is empty (commit 6a5be33).

Sign-off
--------

::

  signoff 1.6d: pdsch_rx (block, sky130hd)
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 4 (all): rtl/elem_seq.sv:194: u_seq.contribution_seen stuck at 1 in 'state <= DISCARD;'
          note: control: set aside by rule, without proof, and redrawn: 100, 108
          note: survivor 102 (control): rtl/cfg_decode.sv:107: the value after 'configured <= 1'b1;' stuck at 1
          note: survivor 107 (control): rtl/elem_seq.sv:145: u_seq.final_repetition is never reset
          note: survivor 109 (control): rtl/cfg_decode.sv:103: u_cfg.configured is never reset
  PASS  rtl          7 of 7 items passed, 1288 s
          note: not a full proof: 680 of 27149 compare points rest on 20000 random cycles
  PASS  frozen       4 of 4 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 2426 s
  PASS  goals        7 of 7 items passed
  figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=41739 die_area_um2=4.0859e+06
    core_area_um2=4.043e+06 cell_area_um2=6.5676e+05 wire_length_um=2.618e+06 power_mw=63.731
    period_ns=12.5 setup_slack_ns=0.2027 hold_slack_ns=0.12554
  SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (size, structure, grid, macros, antenna, parasitics, electrical, crossings,
corners, placement, equiv, sdc, constrained, exceptions, gatesim, routing) passed as well; the full
list is in the run's log. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Mutants: 96.7% of the whole draw and 85% of the control draw caught, within sign-off's bars.
Survivor 4 (``contribution_seen`` stuck at 1) was proved equivalent in r23 and is left unproved
here; the control survivors are r23's 104, 110 and 112 under new numbers. The bench is locked and can
take no test for them; that none changes a port is argued in r23, not proved.

Figures
-------

* Setup +0.203 ns at ss_100C_1v60 (func), hold +0.126 ns at ff_n40C_1v95; shift mode setup
  +3.934 ns and hold +0.126 ns.
* Power: sign-off's power_mw 63.73 mW (goal 70; r23 66.42, r18 88.11); all but the macros 30.25 mW
  (``make power-report``; plan's bar 31.5 mW; r23 32.94).
* Overflow: none at the last global route before detailed routing, with release 1.0's layer
  adjustments (``make check-overflow``), and none at the stage's first route, after its repairs, or
  at the routed ECO's incremental routes.
* Wire length 2.62 m (r18 2.98 m); 15,815 repair buffers drawing 7.11 mW (r18 18,182 and 7.69 mW).
* Clock check: clk_core mean register insertion 4.183 ns at ss (+0.009 against r18's 4.174) and
  1.653 ns at ff (+0.000); clk_fft 2.149 ns (-0.041) and 0.842 ns (-0.015); spread 0.261 ns at ss.
  The tree stage left clk_core at 4.040 ns (above its aim of 3.951 ns, so no root cell), routing
  and extraction added 0.142 ns, and the routed ECO found both clocks nearer their references than
  any root cell would bring them.
* Static IR drop 3.27 mV (0.18%) with the met4 straps at 54.28 um.
* 61,287 placed cells and 656,762 um2 of cell area; 41,739 synthesized cells with 8,871 registers and
  90 clock gates.
* Own checks: the floorplan and scan targets (chains of 1,260 to 1,261 flops and 654, 653); the
  clock check above; the scan flush through all 8 chains; the four-state reset; no cell but the 240
  recorded spares drives nothing; the feed points match the layout; the spare record matches; the
  synthesized netlist proved equal to the RTL with registers free (its certificate accepted); 179
  register words differ from release 1.1, each with its reason, no port; no overflow; the power
  report's groups sum to sign-off's 63.731 mW, 30.25 mW outside the macros; the views' LEF equals
  the final DEF on 254 pins and every model arc lies within 7.1 ps of flat timing. Each bad input
  failed as it must.

The worst paths
---------------

The worst setup path at ss_100C_1v60 is r23's: the demapper's dm_ready, at its 6.25 ns budget,
into elem_seq's credit counter through four full adders, now +0.203 ns (r23 +0.111), from sign-off's
``timing/func/ss_100C_1v60/setup.rpt`` read with ``scripts/worst_path.py``::

  slack +0.203 ns, group clk_core
  start dm_ready
  end   u_seq.credits[3]$_DFF_PP0_
      1.093 ns  _70084_/SUM (sky130_fd_sc_hd__fa_2)
      1.035 ns  _70077_/SUM (sky130_fd_sc_hd__fa_2)
      0.770 ns  _70078_/COUT (sky130_fd_sc_hd__fa_2)
      0.758 ns  _70081_/COUT (sky130_fd_sc_hd__fa_2)

The worst hold path at ff_n40C_1v95 is an FFT input into the element FIFO, +0.126 ns
(``fft_data[30]`` to ``u_fifo.g_entry[3].data[30]``).

Power, before and after
-----------------------

From ``make power-report`` on sign-off's per-instance table; the macro rows are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - r18 (release 1.1)
     - r23
     - r25
   * - Flip-flops behind a clock gate
     - 7,028 cells, 9.42 mW
     - 8,734 cells, 10.11 mW
     - 8,734 cells, 8.23 mW
   * - Flip-flops on the free clock
     - 1,895 cells, 6.53 mW
     - 185 cells, 0.70 mW
     - 185 cells, 0.70 mW
   * - Clock gates
     - 16 cells, 0.06 mW
     - 74 cells, 0.33 mW
     - 90 cells, 0.38 mW
   * - Clock tree buffers and inverters
     - 797 cells, 9.88 mW
     - 795 cells, 8.69 mW
     - 1,029 cells, 8.14 mW
   * - Repair buffers of the flow
     - 18,182 cells, 7.69 mW
     - 16,279 cells, 7.41 mW
     - 15,815 cells, 7.11 mW
   * - Other cells of the flow
     - 3,578 cells, 1.03 mW
     - 3,983 cells, 1.17 mW
     - 3,520 cells, 1.03 mW
   * - Synthesized logic
     - 34,559 cells, 4.71 mW
     - 31,609 cells, 4.54 mW
     - 31,481 cells, 4.67 mW
   * - All but the macros
     - 39.33 mW
     - 32.94 mW
     - 30.25 mW
   * - SRAM macros (Liberty and sign-off's 3 mW each, estimates)
     - 48.79 mW
     - 33.48 mW
     - 33.48 mW
   * - Total (sign-off's power_mw)
     - 88.11 mW
     - 66.42 mW
     - 63.73 mW

By unit, pilot_ls's 2,938 gated flops draw 0.33 mW (1.83 mW in r23), its 2,304 sums 0.08 mW (1.58 mW);
the lanes' 770 and 752 flops
2.77 and 2.73 mW (2.98 and 2.90).

The overflow judged again (release 2.1)
---------------------------------------

A release run of commit af19ff6 on a second, faster machine rebuilt this layout byte for byte (the
same final DEF), but ``make check-overflow`` failed on it: the check needed the router's message
that ends a route, and the router writes that line only for a command that runs longer than about
0.1 s. The check of release 2.1 (commit f778e85) reads instead a line that the flow prints after
every global route, from a query of the router's state that answers whatever the run time
(review row DR-25). The flow with these prints rebuilt this layout unchanged: the global-route and
routing databases byte for byte, and the final DEF with sha256 6022603154d5... as above. Judged
again, every route of the layout leaves no overflow::

  route overflow: global route, first: 0 tracks on 0 gcell edges
  route overflow: global route, repaired: 0 tracks on 0 gcell edges
  route overflow: global route, before detailed routing: 0 tracks on 0 gcell edges
  route overflow: routed ECO, clock roots: 0 tracks on 0 gcell edges
  route overflow: routed ECO, before detailed routing: 0 tracks on 0 gcell edges
  route overflow: routed ECO, repaired: 0 tracks on 0 gcell edges

The route after the repairs started from 36 tracks over ("Incremental routing of 0 nets left an
overflow of 36"), and its passes left none, which r25's "none after its repairs" had inferred from
the absence of an overflow message.
