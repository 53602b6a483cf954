r28: release 2.1 rebuilt on a second machine
=============================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 8a392e2 (documentation only since r27's
commit 66f4953), in a clean clone on a second machine, with an empty build folder, an empty home
folder and the locked limits beside it. It took 60 minutes and ended with exit 0 (``make signoff``'s
last line: "the sign-off command and every own check passed but those listed open in signoff/pending:
none; own items still pending: none"). Its final DEF has sha256 426aa1699a58..., equal to r27's, so
every layout figure of r27 holds for it. The continuous integration (``.ci/run``) passed on clean
clones of 8a392e2 and of the commit that adds this record.

Excerpts of the run's log:

.. code-block:: text

   SIGNOFF PASS pdsch_rx: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_subframe_cycles=518 bench_latency_cycles=12 synth_cells=41739 die_area_um2=4.0859e+06
     core_area_um2=4.043e+06 cell_area_um2=6.5676e+05 wire_length_um=2.6237e+06 power_mw=63.826
     period_ns=12.5 setup_slack_ns=0.20466 hold_slack_ns=0.11044 timed_endpoints=37804 exceptions=24
     excepted_endpoints=1118 max_delays_ns=28.776
   PASS  drc          3 of 3 items passed, 2255 s
   PASS  lvs          10 of 10 items passed, 1330 s
   PASS  frozen       8 of 8 items passed, 567 s
   check_overflow: PASS, 'global route, before detailed routing' leaves no overflow, 'trunk ECO, before
     detailed routing' leaves no overflow
   check-base: PASS, build/pnr/10_eco.def equals release 2.0's final DEF (sha256 6022603154d5...)
   check_trunk_rule: PASS, every trunk but the 124 named has clock_trunk and no other net has it
   grid_current: PASS, all 242262 elements of VDD and VSS (242262 rows) at or under their ratings; the
     highest share is 0.594, VDD via4 at (2275.970, 250.240): 1.4780 mA against 2.4900 mA (1 cut)
   power_report: PASS, 192804 instances in 9 groups sum to sign-off's 63.826 mW (39.826 mW in the
     table, 24.0 mW added for 8 macros)

Each own check's bad-input run failed as it must (overflow: 10130 tracks on 7710 gcell edges planted;
trunk rule: 2 nets or layers; grid current: the worst via4 at three times its rating; power report:
one instance dropped).
