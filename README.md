# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, divides every pilot by the cell's own reference value and estimates the channel of every
frequency hop, keeps the hops phase-aligned with one drift loop, combines the repetitions of a
transport block by maximum-ratio combining in two lanes, and streams the combined elements to the
soft demapper. It is hardened flat on sky130hd at 80 MHz, with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn 512x32 macro, on an L-shaped
outline whose north-east quarter holds the modem's FFT.

This is release 3.1: release 3.0's layout with the FFT reset's flush mended by an ECO of six cells.
A flush can be as short as two core cycles, and the sequencer lost one that met it in a state that
did not act on it (the pads of a cut final repetition, the cycles after a configuration beat was read,
a subframe's phase preparation). It now holds the flush until a state acts on it, and the constraints
bound rst_fft_n to both reset synchronizers to half a core period, so that the flush stays ahead of
the cleared write pointer. A new layout of the mended RTL missed the area goal and left overflow
(run r40), so the mend went in as an ECO on release 3.0's routed database (`flow/flush_eco.tcl`),
which the flow rebuilds from release 3.0's RTL and constraints and checks equal to release 3.0's
final DEF (`make release30-check`). The outline, ports, pins and pin order are release 2.1's, which
are release 1.1's.

Release 3.0 was a new layout of release 2.1's RTL. The placer runs timing-driven and keeps its repair
while it places, so that it spreads the cells for the buffers that the limits will need, but placement
then removes its buffers and repairs slew, load, fanout and setup on the legal placement, sizing before
buffering, as every later stage does. At global route the flow gives back the area that these repairs
spent where setup has room, sizes up the paths that then fail one cell at a time, and anneals the
placement until the last route before detailed routing has no overflow; the routed ECO evens out each
clock's tree on extracted wires and sizes its root to release 1.1's insertion (`flow/repair.tcl`).
Every clock trunk carries a rule of twice the kit's spacing from the tree's build on, 415 of 415 with
none named, and the trunk rule check fails a named root or a named trunk above a clock gate. The
placed cell area of release 3.1 is 619,878 um2 against the target of 620,000. The flow's buffers for
timing and limits (15,302) miss the target of 10,000 and stay open, with the trials behind them (runs
r30, r32, r34 and r37).

Release 2.1 was a metal-only ECO of release 2.0 that gave 334 of its 458 clock trunks the double
spacing. Release 2.0 recovered power at its causes: a clock gate on each port of each macro, opened by
the port's select, and clock gates by register group in out_stream, phase_acc, elem_seq, the lanes'
rows and register pairs, and the pilot sums, on a floorplan that keeps the block's channels free of
logic, sized from the pins that must pass them.

Run r41 ran `make signoff SIGNOFF_FLAGS=--record` on commit 396437f from a clean clone, with an
empty build folder and HOME and the locked limits beside it: `SIGNOFF PASS pdsch_rx: 30 passed`, and
every own check passed on the final layout and failed on its bad input but the one that
`signoff/open_checks` lists (`make check-cells`, for the buffer count). The continuous integration
(`.ci/run`) passed on a clean clone of commit 3b1e7b2 (run r42); the commits after 396437f change no
input of the layout.

![Routed pdsch_rx](doc/routed.png)

The picture is the layout of release 3.1 (run r41): the four estimate macros in the west arm, the
four accumulator macros along the south edge, the logic between them, and the notch.

## Targets and results

The figures of release 3.1 are sign-off's on the layout of run r41, release 3.0's on the layout of run
r38, release 2.1's on the layout
of run r27, and release 2.0's on the layout of run r25, unless the row names an own check or another run. Release 1.1's figures are run
r18's (commit ce0c0db), release 1.0's runs r13 and r14 (commit 3919297).

| Target | Limit | Release 3.1 (r41, 396437f) | Release 3.0 (r38, bfa2e8e) | Release 2.1 (r27, 66f4953) | Release 2.0 (r25, b3eb352) | Release 1.1 (r18, ce0c0db) | Release 1.0 (r13, r14) |
|---|---|---|---|---|---|---|---|
| clk_core setup, func, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | +0.167 ns | +0.167 ns | +0.205 ns | +0.203 ns | +0.127 ns | +0.152 ns |
| Hold, every corner and mode, 50 ps uncertainty | slack >= 0 | +0.113 ns (ff_n40C_1v95) | +0.113 ns (ff_n40C_1v95) | +0.110 ns (ff_n40C_1v95) | +0.126 ns (ff_n40C_1v95) | +0.141 ns | +0.129 ns |
| Shift mode at 20 MHz | slack >= 0 | setup +3.691 ns, hold +0.113 ns | setup +3.700 ns, hold +0.113 ns | setup +3.933 ns, hold +0.110 ns | setup +3.934 ns, hold +0.126 ns | setup +3.162 ns, hold +0.141 ns | setup +3.298 ns, hold +0.129 ns |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | 12 (`FIGURE latency_cycles`) | 12 (`FIGURE latency_cycles`) | 12 (`FIGURE latency_cycles`) | 12 | 12 |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | 518 (`FIGURE subframe_cycles`) | 518 (`FIGURE subframe_cycles`) | 518 (`FIGURE subframe_cycles`) | 518 | 518 |
| Function against release 1.1 | bit-exact at every port in every cycle | release 3.0's RTL with the flush mend; the twelve locked vector sets pass unchanged on the RTL and the netlists, and on them no output port and no register but the new held flush differs from release 2.1's (`make equiv-release`); the new vector set reset_fft_states checks the mend, where release 2.1 and 1.1 lose the flush | release 2.1's RTL; the locked bench's twelve runs pass unchanged on the RTL and the netlists; no register differs from release 2.1's RTL | release 2.0's RTL and netlist; the bench's twelve runs pass on the RTL and the netlists | the locked bench's twelve runs pass unchanged on the RTL and the netlists; 179 register words differ inside, each with its reason, no port (`make equiv-release`, observed in simulation) | (the reference) | n/a |
| Power on the workload at 80 MHz (sign-off's power_mw, goal) | at most 70.0 mW | 62.22 mW (goal 63.8 mW), 33.5 mW of it in the macros (estimate) | 62.20 mW (goal 63.8 mW), 33.5 mW of it in the macros (estimate) | 63.8 mW, 33.5 mW of it in the macros (estimate) | 63.7 mW, 33.5 mW of it in the macros (estimate) | 88.1 mW | 87.2 mW |
| Power of all but the macros (own check, plan's bar) | at most 31.5 mW (29.5 mW for release 3.0) | 28.74 mW (power_mw less the macros' 33.48 mW, estimate) against release 3.0's 29.5 mW (`make power-report`) | 28.72 mW against release 3.0's 29.5 mW (`make power-report`) | 30.35 mW (`make power-report`) | 30.25 mW (`make power-report`) | 39.3 mW (r19) | n/a |
| Withdrawn 512x32 macro | no instance | none | none | none | none | none | none |
| Outline, ports, pins, pin order | those of release 1.1 | frozen check against release 2.1's final DEF rebuilt from its commit: 4 of 4 (ports, pins, pin order, outline); the ECO's base equals release 3.0's final DEF (`make release30-check`) | frozen check against release 2.1's final DEF rebuilt from its commit: 4 of 4 (ports, pins, pin order, outline) | frozen check against release 2.0's routed database: base layers, netlist, ports, pins, pin order, outline, met5 and via4 kept, 8 of 8; no cell added, removed, moved or resized | frozen check against release 1.1's final DEF rebuilt from its commit: 4 of 4 (ports, pins, pin order, outline), no exception | (the reference) | (1.1's start) |
| Mean register insertion, each clock, ss and ff (own check) | within 0.10 ns of release 1.1's (0.07 ns for release 3.0) | within 0.07 ns: clk_core 4.171 ns at ss (-0.003) and 1.622 ns at ff (-0.031); clk_fft 2.229 ns (+0.039) and 0.871 ns (+0.014) | within 0.07 ns: clk_core 4.171 ns at ss (-0.003) and 1.622 ns at ff (-0.031); clk_fft 2.229 ns (+0.039) and 0.871 ns (+0.014) | clk_core 4.255 ns at ss (+0.081) and 1.683 ns at ff (+0.030); clk_fft 2.171 ns (-0.019) and 0.851 ns (-0.006) | clk_core 4.183 ns at ss (+0.009) and 1.653 ns at ff (+0.000); clk_fft 2.149 ns (-0.041) and 0.842 ns (-0.015) | clk_core 4.174 and 1.653 ns, clk_fft 2.190 and 0.857 ns | n/a |
| Static IR drop, fed at the met5 strap ends, 3 mW a macro | at most 3% per rail | 0.17% (3.07 mV, estimate) | 0.17% (3.07 mV, estimate) | 0.18% (estimate) | 0.18% (estimate) | 0.24% | 0.23% |
| Slew, capacitance, fanout | Liberty's and 0.5 ns | met | met | met | met | met | met |
| DRC, LVS, antennas, router checks | clean | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation); antennas of the rerouted nets cured by layer changes, no diode added | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean | clean |
| Last global route before detailed routing, release 1.0's layer adjustments | no overflow | none at the flush ECO's route, nor at release 3.0's routes below it (`make check-overflow`) | none at the global-route stage's last route, after three rounds of annealing (`make check-overflow`); none at the routed ECO's | none at the ECO's route (`make check-overflow`, mended); release 2.0's base judged again: none at any of its six routes | none, at each of the stage's three routes and at the routed ECO's incremental routes (`make check-overflow`) | 919 tracks (ECO) | 287 tracks |
| Clock trunks at twice the kit's spacing (settings check) | every trunk, but those named with a reason | 415 of 415 from the tree on, none named (`make check-trunk-rule`) | 415 of 415 from the tree on, none named; roots and trunks above gates may not be named (`make check-trunk-rule`) | 334 of 458; 124 named in `flow/trunk_exceptions.txt` (`make check-trunk-rule`) | none (every clock net at the default rule) | the upper half of the tree's levels | the upper half of the tree's levels |
| Nets rerouted by the ECO (sign-off's frozen figure, goal) | at most the trial's 1,673 | n/a (an ECO of new cells) | n/a (a new layout) | 1,673 | n/a | n/a | n/a |
| Grid current against the technology LEF's average ratings (own check) | every segment and via at or under its rating | worst 58%, a VDD via4 next to an east feed point (1.455 of 2.49 mA); all 243,714 elements matched | worst 58%, a VDD via4 next to an east feed point (1.455 of 2.49 mA); all 243,694 elements matched | worst 59%, a VDD via4 next to an east feed point (1.48 of 2.49 mA); all 242,262 elements matched (`make check-grid-current`) | worst 59% (the check on r25's currents, run r26) | not judged | not judged |
| Wire length; the flow's repair buffers | below release 1.1's | 2.62 m; 15,302 buffers for timing and limits (11,925 repair buffers), against 10,000 (`make check-cells`, open) | 2.62 m; 15,300 buffers for timing and limits (11,925 repair buffers, 5.12 mW), against 10,000 (`make check-cells`, open) | 2.62 m; the flow's cells unchanged | 2.62 m; 15,815 repair buffers, 7.11 mW | 2.98 m; 18,182 buffers, 7.69 mW | n/a |
| Clock spread (own check) | within 0.3 ns (0.25 ns at ss for release 3.0) | within 0.25 ns: clk_core 0.207 ns at ss, clk_fft 0.198 ns | within 0.25 ns: clk_core 0.207 ns at ss, clk_fft 0.198 ns | clk_core 0.299 ns at ss, clk_fft 0.073 ns | clk_core 0.261 ns at ss, clk_fft 0.060 ns | clk_core 0.210 ns | clk_core 0.199 ns |
| Scan chains (own checks) | 6 and 2 chains, 10% within a clock, every chain shifts | clk_core 1,260 to 1,262 flops (within 0.2%), clk_fft 654 and 653; flush passes on all 8 | clk_core 1,260 to 1,261 flops (within 0.2%), clk_fft 654 and 653; flush passes on all 8 | release 2.0's chains; flush passes on all 8 | clk_core 1,260 to 1,261 flops (within 0.2%), clk_fft 654 and 653; flush passes on all 8 | 1,252 to 1,274 and 654, 653 | 1,244 to 1,246, 653 and 654 |
| Spare cells (own checks) | a few tenths of a percent, recorded | release 3.0's 240, record matches | 240 cells in 24 clusters, placed with the design, record matches | release 2.0's 240, record matches | 240 cells in 24 clusters, placed with the design, record matches | 240 cells | none |
| Hand-off views read back (own check) | LEF equal to the final DEF, model arcs within 10 ps of flat timing | written and read back, every arc within 10 ps (`make views-check`) | 254 pins, 0 mismatches; worst arc 6.6 ps | 254 pins, 0 mismatches; worst arc 6.7 ps | 254 pins, 0 mismatches; worst arc 7.1 ps | 254 pins, 0 mismatches; 7.7 ps | 254 pins; 7.4 ps |
| Four-state reset, cells whose output drives nothing (own checks) | none unknown, none but the spares | none unknown; none but the 240 recorded spares | none unknown; none but the 240 recorded spares | none unknown; none but the 240 recorded spares | none unknown; none but the 240 recorded spares | the same | none, none |
| Equivalence (own check and sign-off) | synthesized netlist equal to the RTL, final equal to it | synthesized netlist proved equal to the RTL (registers free); the ECO's netlist proved equal to the RTL (`make equiv`); sign-off's equivalence of the final netlist with the synthesized one passes | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | passes | 8,793 pairs |
| Lines and branches covered | at least 90% | 98.4% and 97.2% | 98.4% and 97.2% | 98.4% and 97.2% | 98.4% and 97.0% | 98.3% and 97.8% | 98.3% and 97.8% |
| Mutants caught | sign-off's bars | 100% of the whole draw (one proved equivalent), 85% control | 96.7% of the whole draw, 85% control | 96.7% of the whole draw, 85% control | 96.7% of the whole draw, 85% control | 100%, 95% | 100%, 95% |
| Placed cells, cell area | none | 59,124, 619,878 um2 against 620,000 um2 (sign-off's goal) | 59,063, 619,569 um2 against 620,000 um2 (sign-off's goal) | 61,287, 656,762 um2 | 61,287, 656,762 um2 | 66,637, 680,947 um2 | 652,568 um2 |

Power by group on the workload, from sign-off's per-instance table (`make power-report`,
`scripts/power_report.py`); the macro rows are estimates, since the macro's view charges its clock
pins only and sign-off adds a fixed 3 mW a macro:

| Group | Release 1.1 (r18) | Release 2.0 (r23) | Release 2.0 (r25) | Release 2.1 (r27) | Release 3.0 (r38) |
|---|---|---|---|---|---|
| SRAM macros, Liberty (estimate) | 8 cells, 24.79 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW |
| SRAM macros, 3 mW each added by sign-off (estimate) | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW |
| Flip-flops behind a clock gate | 7,028 cells, 9.42 mW | 8,734 cells, 10.11 mW | 8,734 cells, 8.23 mW | 8,734 cells, 8.23 mW | 8,734 cells, 8.13 mW |
| Flip-flops on the free clock | 1,895 cells, 6.53 mW | 185 cells, 0.70 mW | 185 cells, 0.70 mW | 185 cells, 0.70 mW | 185 cells, 0.69 mW |
| Clock gates | 16 cells, 0.06 mW | 74 cells, 0.33 mW | 90 cells, 0.38 mW | 90 cells, 0.38 mW | 90 cells, 0.39 mW |
| Clock tree buffers and inverters | 797 cells, 9.88 mW | 795 cells, 8.69 mW | 1,029 cells, 8.14 mW | 1,029 cells, 8.23 mW | 914 cells, 7.54 mW |
| Repair buffers of the flow | 18,182 cells, 7.69 mW | 16,279 cells, 7.41 mW | 15,815 cells, 7.11 mW | 15,815 cells, 7.12 mW | 11,925 cells, 5.12 mW |
| Other cells of the flow (slew, hold, port, spare) | 3,578 cells, 1.03 mW | 3,983 cells, 1.17 mW | 3,520 cells, 1.03 mW | 3,520 cells, 1.03 mW | 5,225 cells, 2.32 mW |
| Synthesized logic | 34,559 cells, 4.71 mW | 31,609 cells, 4.54 mW | 31,481 cells, 4.67 mW | 31,481 cells, 4.67 mW | 31,472 cells, 4.53 mW |
| All but the macros | 39.33 mW | 32.94 mW | 30.25 mW | 30.35 mW | 28.72 mW |
| Total (sign-off's power_mw) | 88.11 mW | 66.42 mW | 63.73 mW | 63.83 mW | 62.20 mW |

The pilot sums' 2,304 flops drew 1.58 mW in r23 behind pilot_ls's unit gate, which the workload
opens in 21.5% of its cycles, while each entry loads once a pilot; behind eight gates by bank and
group of places they draw 0.08 mW, and all 2,938 flops of pilot_ls 0.33 mW against 1.83 mW (runs
r24 and r25).

The trunk ECO of release 2.1 moved wires only: the clock tree's buffers drew 0.09 mW more (r26).
Release 3.0's repair buffers draw 5.12 mW against release 2.1's 7.12 mW and its synthesized logic
4.53 mW against 4.67, since the area given back at global route made both smaller; its limit and hold
buffers (in the other cells of the flow) draw 2.32 mW against 1.03 (r38).

The [run records](runs/runs.rst) give the new base's experiments at global route (r20), the release
run r23, the trial layouts that removed the last overflow and brought the power under the bar (r24),
the release run r25, the trunk ECO's trial routes, timing and grid current (r26), the release run
of 2.1 (r27), release 2.1's rebuild and the causes of its cells (r29), release 3.0's trial layouts
(r30, r32, r34, r37) and its release runs (r31, r33, r35, r36, r37, r38), with the worst paths and the
before-and-after tables. The figures for power and
IR drop, and every slack on a path to or from a macro, are estimates, because the SRAM has a typical
timing view only (derated by 10%) and each macro is taken at 3 mW.

## What is closed and what is open

Closed in release 3.0: release 2.1 rebuilt from its commit and checked equal to r27's final DEF
(`make release21`, the start of the frozen comparison); release 2.1's cells counted by cause, its setup
slack by endpoint and its widest nets (r29); the placer's kept buffers removed and limits and setup
repaired on the legal placement, sizing before buffering, in every stage (r30, r31); the area that the
layout tool's repairs spent given back at global route where setup has room, and the paths that then fail
sized up cell by cell (r34), placed cell area 619,569 um2 against 620,000 (sign-off's goal); all but the
macros 28.72 mW against 29.5 (`make power-report`); no overflow at the last global route before detailed
routing, after the placement is annealed with the cells on constant nets held (r37, `make
check-overflow`); every clock trunk ruled from the tree's build on, none named, judged first by region at
the tree stage's global route (r30), and the trunk rule check failing a named root or trunk above a clock
gate; each clock's tree evened out on extracted wires, its insertion within 0.07 ns of release 1.1's
and clk_core's spread at ss 0.207 ns; setup +0.167 ns and sign-off's power_mw 62.20 mW, both
within their goals; DRC, LVS and antennas clean; IR drop and the grid current within their bars; the
chains balanced and shifting; the spares placed and recorded; the hand-off views written from the release
database and read back; the whole sign-off (SIGNOFF PASS, r38) and every own check with its bad input.

Open, each with its best figure and what limits it:

- 15,302 buffers for timing and limits against 10,000 (`make check-cells`, in `signoff/open_checks`;
  the best figure in any trial, 8,889 at global route with setup failing, r30). Three lines of attack
  missed it: repair without the placer's spreading (r30: the buffers met the target at placement, but the
  routes overflowed by up to 1,163 tracks and the tree spread to 0.55 ns), the flow's own sizing of the
  failing paths in place of the layout tool's repair at placement and at the tree stage (r34: 10,679 and
  10,886 buffers there, but 4,722 tracks of overflow, since the tool's repair also re-buffers and moves
  cells for 7% shorter wires), and taking out buffers with over 1 ns of slack at global route (r34: the
  limit repair put back 758 for 751). The area recovery resizes and takes no buffer out.
- Register copies per lane (DR-33) were not made. The widest nets carry under 4% of release 2.1's buffers
  (r29), too few to close the buffer target, and the area target was met without them, so the RTL is
  release 2.1's and no register differs from it; the script that finds joined copies was not written.
- The placed cell area meets 620,000 um2 by 122 um2 (release 3.1; 431 um2 in release 3.0), and clk_core's spread at ss (0.207 ns)
  meets 0.25 ns with the ECO's evening; both are a layout's figures. Sign-off has no crosstalk check, so
  the coupling onto the trunks is unanalysed.
- The flow's timing reads no slew on constant nets (tie cells, the scan enable and test mode trees). The
  flow sizes buffers behind tie cells to buf_4 or larger, holds the cells on those nets in place while it
  anneals, leaves them out of the area recovery, and repairs the scan trees' slew on placement estimates
  with the case analysis lifted; sign-off's slew check on the routed layout is the only check of them.
- The grid check takes the technology LEF's ratings as they stand, at a junction temperature of 90 C,
  and a via's rating per cut, as the LEF's comments give it. It judges static currents at the
  workload's power, with each macro at 3 mW (estimates), and neither RMS nor peak current. The cells'
  li1 and mcon are not in sign-off's tables, so they are not judged.
- The power of all but the macros moved by 0.8 mW between trial layouts of release 2.0's RTL (r24), so
  the power figures of any layout, release 3.0's 28.72 mW among them, are a layout's, not the RTL's.
- The equivalence checker named no register that differs between release 1.1's RTL and release 2.0's
  netlist (unmatched registers, since the new gates have no partner). The registers that differ are
  named by a side-by-side simulation of both RTLs on the bench's runs (`make equiv-release`), which
  observes, not proves: 179 register words, each with its reason, and no output port.
- Sign-off's comparison of the final netlist with the RTL leaves points to random cycles, which the
  project's own proof of the synthesized netlist covers (`make equiv-synth`).
- Mutants (r27, and again in r31 and r38): sign-off set aside 100 and 108 (an accumulator port's clock gate held open, by its
  rule, without proof) and four survive the bench: 4 (`contribution_seen` in `rtl/elem_seq.sv` stuck
  at 1), 102 and 109 (`configured` in `rtl/cfg_decode.sv` set early or never reset) and 107
  (`final_repetition` in `rtl/elem_seq.sv` never reset). In release 2.1, whose testbench was not locked, each
  was worked through for a port sequence that shows it (run r26): none was found, and a bench that
  printed every port in every cycle saw no difference on sequences that trigger each mutation (resets
  of each clock in final repetitions, with the output stalled, and configuration as the first transfer
  after a reset). `contribution_seen` is read only between subframes, and the only way from the flush
  to that read clears it; `final_repetition` is written before any state reads it, and its stale value
  reaches only `pair_final`, which the lanes load only with a valid pair; `configured` matters only at
  the first configuration after a reset, where every state that its clears act on already holds its
  cleared value. A miter of elem_seq against mutant 4 was proved equal at every output from a start of
  zeros, and against mutant 107 at every output but `pair_final`, which was proved equal whenever
  `pair_valid` is high; for 102 and 109 the cleared state was proved as an invariant of the unmutated
  design, while a miter of the whole core ended without an answer after 10 minutes. These proofs ran
  in a formal tool outside the flow, on harnesses that the project does not keep;
  sign-off's own prover, at 20 s a mutant, ends without an answer. These remain arguments, not
  sign-off's proofs.
- Found while working on the mutants, and since tested inside existing runs, as the bench holds
  sign-off's most of twelve: reset_core resets the core 200 beats into a streaming final repetition
  with the demapper stalled (dm_valid falls with the reset, no port transfers during it, nothing
  streams before the next configuration beat, the first cycle after it, the model's output after it),
  and both backpressure runs stall the demapper for 200 cycles during the pads of a final repetition,
  so that the pads wait for output credits. Faults planted in copies of the RTL (dm_valid held through a
  stalled reset, out_stream kept through a core reset, a started final repetition padded after a core
  reset, pads sent without credits, fft_ready high in the first cycle after a reset) pass the earlier
  bench and fail this one (run r26). Open: the fft_ready rise after a reset is held to 16 clk_fft
  cycles, not to the three the interface gives, and each new case stands at one point only.
- The drift loop locks on an alias beyond its pull-in range, and nothing detects it (specification,
  pull-in table).
- The models were read back but not yet used in a chip-level design.

## Building and testing

You need the installed tools listed in the [tool notes](tools/README.rst) and the sign-off command
`signoff`. Before the first build, make `build/` a symbolic link to a folder outside the repository.
A stage reruns only when the content of its inputs or settings changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model against the second implementation, the bench with coverage and mutants, synthesis and placement with the floorplan, scan and spare checks, the equivalence of the synthesized and placed netlists, the registers that differ from release 1.1, the four-state reset check and the early sign-off run |
| `make signoff` | Builds everything to the merged GDS and release 2.1's rebuild, runs the whole sign-off, then every own check on the final layout, each also on its bad input, the power report and the hand-off views with their read-back (30 minutes from an empty build folder, r38); an own check that fails is reported as failed, unless `signoff/open_checks` lists it with its reason, and a listed check that passes fails too |
| `make model`, `make model-test` | Regenerates the testbench vectors from the reference model, and checks the model's pilot sequence |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco` | The flow from synthesis to the routed ECO, the final stage |
| `make final` | The final database, DEF, netlists, SDC and the GDS |
| `make release21`, `make release21-check` | Rebuilds release 2.1 from commit 66f4953 with that commit's own flow in `build/release21`, and checks that its final DEF equals run r27's (sha256 426aa1699a58...) |
| `make check-cells`, `make check-cells-bad` | Counts the placed cell area and the flow's buffers for timing and limits in the final netlist against release 3.0's targets, and sees release 2.1's netlist fail both |
| `make overflow-regions`, `make slack-histogram CHECK_DB=...` | The overflow of a congestion report by region, and the setup slack of a saved layout by endpoint |
| `make release11` | Rebuilds release 1.1 from commit e223171 with that commit's own flow (which rebuilds release 1.0 from commit 3919297 first), and checks that its final DEF equals run r18's (sha256 20d7e623...) |
| `make spare-record`, `make check-spare-record` | Writes the record of the placed spares, and compares the committed one with the layout |
| `make power-report` | Splits sign-off's per-instance power table by group and unit against release 2.1's (`runs/r27_power.json`), and fails above release 3.0's 29.5 mW outside the macros |
| `make equiv-release` | Runs release 1.1's RTL and this one side by side on the bench's runs and lists every register that differs, with its reason |
| `make views`, `make views-check` | The hand-off views in `build/views`, and their read-back as the chip would read them |
| `make equiv`, `make equiv-synth` | Proves the placed netlist equal to the RTL, and the synthesized netlist register by register |
| `make reset-x` | Four-state simulation: no control output is unknown after reset |
| `make check-floorplan`, `make check-clocks`, `make scan-flush`, `make check-open-outputs`, `make check-supply-sources` | The floorplan and scan targets, clock spread and insertion, the scan shift through every chain, cells that drive nothing, and sign-off's feed points against the layout |
| `make check-overflow` | The overflow of the global route before detailed routing, in the global-route stage and in the routed ECO, from the line that the flow prints after each route (none allowed) |
| `make check-trunk-rule` | Reads the final DEF: every trunk has the double-spacing rule but those named in `flow/trunk_exceptions.txt` (none), no named trunk is a root or lies above a clock gate, and no other net has it |
| `make check-grid-current` | Every segment and via of sign-off's VDD and VSS currents against the technology LEF's average rating, with widths and cuts from the final DEF |

Earlier releases stay buildable. For release 2.1 or 2.0, check out commit 66f4953 (2.1) or b3eb352
(2.0) and run `make final` or `make signoff` there; release 2.1's flow builds release 2.0's layout on
the way and checks it (`make check-base`). For release 1.0 or 1.1, check out commit 3919297 (1.0) or
e223171 (1.1) and run `make final` or `make signoff` there; `make release11` here does the latter's
`make final` in `build/release11`, and `make release21` does release 2.1's (commit 66f4953) in
`build/release21`. To rebuild a trial of r30, check out commit 0f47258 and run
`make BUILD=FOLDER global-route TRIAL="..."` with the switches that r30 gives; the trials of r32, r34 and
r37 ran in work trees that were not committed, and each record names the commit that its product flow
became.

The [pdsch_rx integration notes](doc/integration.rst) tell you how to place, feed, clock, time and
test the block in a chip.
