r23: release run of 2.0
=======================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 9975654, in a clean clone with an
empty build folder and an empty home folder, as r22 was. It rebuilt release 1.1 from commit e223171
and checked its final DEF against run r18's (sha256 20d7e623...), synthesized the RTL of release
2.0, ran the flow to the merged GDS, the whole sign-off, every own check with its bad input, the
power report and the hand-off views with their read-back. It took 78 minutes and ended with exit 0. The continuous integration (``.ci/run``) passed on a clean clone of the same commit in 9 minutes.

What changed since r22
----------------------

Only out_stream's queue, now a packed array (commit 811e115), so that sign-off's RTL reader takes its
entries for registers, and the spare record of the placement that the entries' new names move
slightly (commit 9975654). The comparison with release 1.1's registers maps the packed entries to
release 1.1's unpacked ones (commit f127e4a).

Sign-off
--------

::

  signoff 1.6d: pdsch_rx (block, sky130hd)
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          note: control: set aside by rule, without proof, and redrawn: 100, 111. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 104 (control): rtl/cfg_decode.sv:107: the value after 'configured <= 1'b1;' stuck at 1, in the logic of u_cfg.configured
          note: survivor 110 (control): rtl/elem_seq.sv:145: u_seq.final_repetition is never reset
          note: survivor 112 (control): rtl/cfg_decode.sv:103: u_cfg.configured is never reset
  PASS  equiv        6 of 6 items passed
  PASS  frozen       4 of 4 items passed
  PASS  rtl          7 of 7 items passed, 1373 s
          note: not a full proof: 681 of 27149 compare points rest on 20000 random cycles (g_lane[0].u_lane.imag_5[0][10], g_lane[0].u_lane.imag_5[0][11], g_lane[0].u_lane.imag_5[0][12] and 678 more)
  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 2384 s
  PASS  goals        7 of 7 items passed
  figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=41613 die_area_um2=4.0859e+06 core_area_um2=4.043e+06 cell_area_um2=6.5008e+05 wire_length_um=2.7337e+06 power_mw=66.421 period_ns=12.5 setup_slack_ns=0.11109 hold_slack_ns=0.14102
  SIGNOFF PASS pdsch_rx: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check does not apply in a clean clone, which has no locked-limits source beside it. The rtl
check leaves 681 of its 27,149 compare points to random cycles, the product registers as in release
1.1; the project's own proof of the synthesized netlist (equiv-synth, registers free) covers them.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The worst paths
---------------

The worst setup path at ss_100C_1v60 is release 1.1's (r18: +0.127 ns): the demapper's dm_ready, at
its 6.25 ns budget, into the credit counter of elem_seq, +0.111 ns, through four full adders
(``scripts/worst_path.py`` on sign-off's ``timing/func/ss_100C_1v60/setup.rpt``)::

  slack +0.111 ns, group clk_core
  start dm_ready
  end   u_seq.credits[3]$_DFF_PP0_
      1.094 ns  _69842_/SUM (sky130_fd_sc_hd__fa_2)
      1.084 ns  _69835_/SUM (sky130_fd_sc_hd__fa_2)
      0.766 ns  _69836_/COUT (sky130_fd_sc_hd__fa_2)
      0.760 ns  _69839_/COUT (sky130_fd_sc_hd__fa_2)

The worst hold path at ff_n40C_1v95 is an FFT input into the element FIFO, +0.141 ns::

  slack +0.141 ns, group clk_fft
  start fft_data[64]
  end   u_fifo.g_entry[2].data[64]$_DFF_P_

Shift mode: setup +3.315 ns, hold +0.141 ns.

The layout
----------

* 62,146 placed cells and 650,081 um2 of cell area (66,637 and 680,947 um2 in r18); 41,613 synthesized
  cells with 8,871 registers and 74 clock gates.
* The last global route before detailed routing leaves 91 tracks of overflow on 88 gcell edges,
  horizontal, over the logic strip; the routed ECO's incremental route 106 tracks. Detailed routing
  and the ECO end with 0 markers; sign-off's DRC, LVS, antenna and router checks are clean. The same
  flow left 54 tracks on r22's layout, whose only difference was out_stream's register names, so the
  figure moves with small changes of the netlist.
* Wire length 2.73 m (2.98 m in r18); 16,279 repair buffers drawing 7.41 mW (18,182 and 7.69 mW).
* Clock check: clk_core's mean register insertion 4.111 ns at ss (-0.063 ns against r18's 4.174) and
  1.609 ns at ff (-0.044), clk_fft's 2.213 ns (+0.023) and 0.864 ns (+0.007); spread 0.248 ns at ss.
  The tree stage read 3.945 ns, 0.081 ns short of its aim, and put one clkbuf_16 at the clk_core root
  (4.028 ns); routing added 0.083 ns. Sign-off's clock_arrival figures are 4.152 ns and 1.538 ns (r18:
  4.256 and 1.554).
* Scan chains: clk_core 1,261, 1,260, 1,261, 1,264, 1,257 and 1,261 flops, clk_fft 654 and 653.
* Static IR drop 2.98 mV (0.17%) at 66.4 mW, fed at the met5 strap ends.

Power, before and after
-----------------------


.. list-table::
   :header-rows: 1

   * - Group
     - Cells, r18
     - mW, r18
     - Cells
     - mW
   * - SRAM macros, Liberty (estimate)
     - 8
     - 24.79
     - 8
     - 9.48
   * - SRAM macros, fixed power added by sign-off (estimate)
     - 8
     - 24.00
     - 8
     - 24.00
   * - Flip-flops behind a clock gate
     - 7,028
     - 9.42
     - 8,734
     - 10.11
   * - Flip-flops on the free clock
     - 1,895
     - 6.53
     - 185
     - 0.70
   * - Clock gates
     - 16
     - 0.06
     - 74
     - 0.33
   * - Clock tree buffers and inverters
     - 797
     - 9.88
     - 795
     - 8.69
   * - Repair buffers of the flow (rebuffer*)
     - 18,182
     - 7.69
     - 16,279
     - 7.41
   * - Other cells of the flow (slew, hold, port, split, isolation, spare)
     - 3,578
     - 1.03
     - 3,983
     - 1.17
   * - Synthesized logic
     - 34,559
     - 4.71
     - 31,609
     - 4.54
   * - Taps, fill and diodes
     - 131,319
     - 0.00
     - 134,460
     - 0.00
   * - All but the macros
     - 
     - 39.33
     - 
     - 32.94
   * - Total (sign-off's power_mw)
     - 
     - 88.11
     - 
     - 66.42

Flip-flops and clock gates by unit

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated flops
     - mW
     - Free flops
     - mW
     - Clock gates
     - mW
   * - g_lane[0].u_lane
     - 770
     - 2.98
     - 0
     - 0.00
     - 18
     - 0.101
   * - g_lane[1].u_lane
     - 752
     - 2.90
     - 0
     - 0.00
     - 18
     - 0.122
   * - top level and spares
     - 0
     - 0.00
     - 50
     - 0.16
     - 0
     - 0.000
   * - u_cfg
     - 118
     - 0.00
     - 0
     - 0.00
     - 1
     - 0.002
   * - u_core_reset
     - 0
     - 0.00
     - 2
     - 0.01
     - 0
     - 0.000
   * - u_drift
     - 126
     - 0.06
     - 0
     - 0.00
     - 1
     - 0.003
   * - u_fft_reset
     - 0
     - 0.00
     - 2
     - 0.01
     - 0
     - 0.000
   * - u_fft_reset_core
     - 0
     - 0.00
     - 2
     - 0.01
     - 0
     - 0.000
   * - u_fifo
     - 1,288
     - 0.47
     - 37
     - 0.14
     - 8
     - 0.018
   * - u_out
     - 1,104
     - 0.17
     - 15
     - 0.06
     - 17
     - 0.039
   * - u_phase
     - 442
     - 0.15
     - 1
     - 0.00
     - 6
     - 0.021
   * - u_pilot
     - 2,938
     - 1.83
     - 0
     - 0.00
     - 2
     - 0.006
   * - u_reference
     - 231
     - 0.16
     - 0
     - 0.00
     - 1
     - 0.004
   * - u_seq
     - 160
     - 0.40
     - 76
     - 0.31
     - 1
     - 0.007
   * - u_track
     - 805
     - 1.00
     - 0
     - 0.00
     - 1
     - 0.003



Own checks
----------

Every own check of ``make signoff`` ran on the final layout, and each failed on its bad input, as it
must (``make signoff``'s last line: "the sign-off command and every own check passed but those listed
open in signoff/pending: power-report")::

  check: all floorplan and scan targets met or pending
  PASS    clocks_skew: register spread clk_core func_slow 0.248 ns, clk_core func_fast 0.130 ns, clk_fft func_slow 0.067 ns, clk_fft func_fast 0.047 ns; limit 0.3 ns, 0 over it
  PASS    clocks_insertion: clk_core func_slow 4.111 ns (reference 4.174, -0.063); clk_core func_fast 1.609 ns (reference 1.653, -0.044); clk_fft func_slow 2.213 ns (reference 2.190, +0.023); clk_fft func_fast 0.864 ns (reference 0.857, +0.007); limit 0.10 ns
  check-clocks-insertion-bad: the check fails on the delayed root, as it must
  SCAN FLUSH PASS: 8 chains
  RESET-X PASS: no unknown control output, fft_ready high, dm_valid low
  check: PASS, no cell but the recorded spares drives nothing
  supply sources: PASS, signoff/pdsch_rx.toml matches the layout
  check-spare-record: PASS, 240 spares as recorded
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
  release_diff: PASS, 179 register words differed in 12 bench runs, each with its reason, and no output port
  power_report: FAIL, all but the macros take 32.94 mW, above 31.50 mW
  views-check: LEF against final DEF: 254 pins, 0 mismatches
  views-check: PASS

The hand-off models agree with flat timing within 7.4 ps on every port arc. The power report fails on
the plan's bar of 31.5 mW outside the macros and stands open in ``signoff/pending``.

Mutants
-------

Sign-off's draw set aside mutants 100 and 111, which hold an accumulator port's clock gate open: by its
rule they change only a macro's idle pins, and the function is as in release 1.1, so no bench can see
them. It proved mutants 4, 8 and 98 equivalent. Control mutants 104, 110 and 112 survive the locked
bench (100% data and 85% control caught, within sign-off's bars); the bench is locked for this
release and cannot take a test for them. That none changes a port is argued, not proved:
``configured`` matters only to the first configuration after a core reset, whose tracks and offsets
the reset has already cleared (r04, r06), and ``final_repetition`` is written in APPLY before any
subframe reads it, while before the first configuration it reaches only pair registers whose valid is
low. Coverage 98.35% of lines and 97.04% of branches.
