r27: release run of 2.1
=======================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 66f4953, in a clean clone with an empty
build folder, an empty home folder and the locked limits beside it, so that sign-off's lock check
applied. It synthesized the RTL, ran release 2.0's flow to its routed ECO and checked that DEF equal
to r25's, ran the trunk ECO on it, merged the GDS, and ran the whole sign-off, every own check with its
bad input, the power report and the hand-off views with their read-back. It took 63 minutes
and ended with exit 0 (``make signoff``'s last line: "the sign-off command and every own check passed
but those listed open in signoff/pending: none; own items still pending: none"). The continuous
integration (``.ci/run``, with the locked limits beside the clone) passed on the same commit in
9 minutes.

The layout is that of run r26 (the same final DEF, sha256 426aa1699a58...).

What changed since r25
----------------------

* Overflow check (commits 557353c, f778e85): the flow prints each global route's overflow from a
  query of the router, and the check judges the line of the route before detailed routing, in
  release 2.0's stage and in the trunk ECO.
* Trunk ECO (commits 877d098, 6283f50): the stage on release 2.0's routed database, the trial that
  names the trunks kept at the default rule, and the stops on a routing fault or a missed path.
* Sign-off (commit 30998e6): the frozen table against release 2.0's routed database with met5 and
  via4, the goal on nets_rerouted, and the own checks of the base, the trunk rule and the grid's
  current; ``make signoff`` no longer rebuilds release 1.1.
* Testbench (commit 66f4953): a core reset into a stalled final repetition and a stall during the
  pads, inside the reset_core and backpressure runs.

Sign-off
--------

::

  signoff 1.6d: pdsch_rx (block, sky130hd)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 46 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  slack        48 of 48 items passed, 257 s
  PASS  mutants      2 of 2 items passed, 366 s
          note: survivor 4 (all): rtl/elem_seq.sv:194: u_seq.contribution_seen stuck at 1 in 'state <= DISCARD;', in the logic of u_seq.contribution_seen
          note: control: set aside by rule, without proof, and redrawn: 100, 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 102 (control): rtl/cfg_decode.sv:107: the value after 'configured <= 1'b1;' stuck at 1, in the logic of u_cfg.configured
          note: survivor 107 (control): rtl/elem_seq.sv:145: u_seq.final_repetition is never reset
          note: survivor 109 (control): rtl/cfg_decode.sv:103: u_cfg.configured is never reset
  PASS  clocks       16 of 16 items passed, 442 s
  PASS  frozen       8 of 8 items passed, 589 s
  PASS  routing      6 of 6 items passed, 698 s
  PASS  power        4 of 4 items passed, 735 s
  PASS  ir           2 of 2 items passed, 884 s
  PASS  lvs          10 of 10 items passed, 1422 s
  PASS  drc          3 of 3 items passed, 2430 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... wire_length_um=2.6237e+06 power_mw=63.826 period_ns=12.5 setup_slack_ns=0.20466
    hold_slack_ns=0.11044 ...
  SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks passed as well; the full list is in the run's log. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

Before and after
----------------

Release 2.0 is run r25, release 2.1 this run. Insertion and spread are the own clock check's,
the rest sign-off's unless named.

=============================================  ===================================  ===================================
Figure                                         Release 2.0 (r25)                    Release 2.1 (r27)
=============================================  ===================================  ===================================
Setup, func, ss_100C_1v60                      +0.203 ns                            +0.205 ns
Hold, func, ff_n40C_1v95                       +0.126 ns                            +0.110 ns
Setup, shift, ss_100C_1v60                     +3.934 ns                            +3.933 ns
Hold, shift, ff_n40C_1v95                      +0.126 ns                            +0.110 ns
clk_core mean insertion, ss / ff               4.183 / 1.653 ns                     4.255 / 1.683 ns
clk_fft mean insertion, ss / ff                2.149 / 0.842 ns                     2.171 / 0.851 ns
clk_core spread, ss / ff                       0.261 / 0.130 ns                     0.299 / 0.132 ns
clk_fft spread, ss / ff                        0.060 / 0.034 ns                     0.073 / 0.040 ns
Sign-off's clock skew                          0.310 ns                             0.288 ns
Trunks with the double-spacing rule            0 of 458                             334 of 458 (124 named without)
Nets rerouted (frozen figure, goal 1,673)      n/a                                  1,673
Wire length, vias                              2,618,012 um, 474,804                2,623,665 um, 477,563
Overflow, global route before detail routing   0 (stage 8 and routed ECO)           0 (trunk ECO; 382 with the rule on
                                                                                    every trunk, r26)
power_mw; all but the macros                   63.73 mW; 30.25 mW                   63.83 mW; 30.35 mW
Clock tree buffers and inverters               1,029 cells, 8.14 mW                 1,029 cells, 8.23 mW
Static IR drop                                 3.27 mV (0.18%)                      3.28 mV (0.18%)
Grid current, worst share of a rating          59.3% (VDD via4, 1.476 mA)           59.4% (VDD via4, 1.478 mA)
DRC, LVS, antennas, router                     clean                                clean, no diode added
=============================================  ===================================  ===================================

Every overflow line of the run's layout logs::

  8_global_route.log: global route, first: 0 tracks on 0 gcell edges
  8_global_route.log: global route, repaired: 0 tracks on 0 gcell edges
  8_global_route.log: global route, before detailed routing: 0 tracks on 0 gcell edges
  11_trunks.log: trunk ECO, 2.0 routes: 0 tracks on 0 gcell edges
  11_trunks.log: trunk ECO, before detailed routing: 0 tracks on 0 gcell edges

The grid's worst element on each layer against its rating is in r26's table; this run's figures
equal the trial layout's, since the layout is the same.

The worst paths
---------------

The worst setup path at ss_100C_1v60 is r25's, the demapper's dm_ready at its 6.25 ns budget into
elem_seq's credit counter through four full adders, now +0.205 ns (r25 +0.203), from sign-off's
``timing/func/ss_100C_1v60/setup.rpt`` read with ``scripts/worst_path.py``::

  slack +0.205 ns, group clk_core
  start dm_ready
  end   u_seq.credits[3]$_DFF_PP0_
      1.093 ns  _70084_/SUM (sky130_fd_sc_hd__fa_2)
      1.035 ns  _70077_/SUM (sky130_fd_sc_hd__fa_2)
      0.770 ns  _70078_/COUT (sky130_fd_sc_hd__fa_2)
      0.758 ns  _70081_/COUT (sky130_fd_sc_hd__fa_2)
      0.245 ns  input25624/X (sky130_fd_sc_hd__buf_12)

The worst hold path at ff_n40C_1v95 is new: a shift of lane 1's accumulator address between two of
its pipeline registers, +0.110 ns, where r25's was an FFT input into the element FIFO at +0.126 ns.
The capturing register's clock, under lane 1's row gate 9 (net _00537_), arrives 0.16 ns after the launching one's, a branch whose
trunks were routed again::

  slack +0.110 ns, group clk_core
  start g_lane[1].u_lane.accumulator_address_8[4]$_DFF_P_
  end   g_lane[1].u_lane.accumulator_address_9[4]$_DFF_P_
      0.190 ns  g_lane[1].u_lane.accumulator_address_8[4]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.004 ns  g_lane[1].u_lane.accumulator_address_8[4]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      0.000 ns  g_lane[1].u_lane.accumulator_address_9[4]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)

What was not done
-----------------

* No crosstalk analysis of the trunks, with or without the rule; sign-off has none.
* The grid check judges sign-off's static currents against the LEF's DC average ratings at 90 C,
  not RMS or peak current, and the cells' li1 and mcon, which sign-off's tables leave out.
* The four surviving mutants rest on arguments and on proofs outside the flow (README).
