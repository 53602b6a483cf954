# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, divides every pilot by the cell's own reference value and estimates the channel of every
frequency hop, keeps the hops phase-aligned with one drift loop, combines the repetitions of a
transport block by maximum-ratio combining in two lanes, and streams the combined elements to the
soft demapper. It is hardened flat on sky130hd at 80 MHz, with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn 512x32 macro, on an L-shaped
outline whose north-east quarter holds the modem's FFT.

This is release 2.1, a metal-only ECO of release 2.0 on its routed database. It gives the clock
trunks back a rule of twice the kit's spacing, which release 2.0 had taken off every clock net to clear
its last global route: 334 of the 458 trunks carry it, and 124 keep the default rule because with it
the global route overflowed where they run, each named with its reason in
[flow/trunk_exceptions.txt](flow/trunk_exceptions.txt). No cell is added, removed, moved or resized, the
abstract's outline, pins and obstructions are release 2.0's (only the clk_core pin's antenna figures
changed, with its net), and the function is release 2.0's, bit-exact with release 1.1 at every port in
every cycle. The release also mends the overflow check, which now judges a line that the flow prints
from the router's state after every global route, and adds a check of the grid's current against the
kit's ratings. Release 2.0's layout is rebuilt on the way and checked equal to its release run's
(`make check-base`).

Release 3.0, a new layout that would take the placer's kept repair out of the block and rule every
clock trunk from the tree on, is open and not released. Nineteen trial layouts ran on its trial flow
(commit 0f47258, [run r30](runs/r30_placement_trials.rst)): none came under 649,000 um2 of placed cells
against the 620,000 um2 target, and those without the placer's repair overflowed the middle rows and
spread clk_core's tree to 0.55 ns. The product therefore stays release 2.1, whose flow this tree runs.
What release 3.0 has landed is listed under [What is closed and what is open](#what-is-closed-and-what-is-open).

Release 2.0 recovered power at its causes: a clock gate on each port of each macro, opened by the
port's select, and clock gates by register group in out_stream, phase_acc, elem_seq, the lanes' rows
and register pairs, and the pilot sums. It was a new layout of the same block, with the outline, the
ports, the pins and their order of release 1.1, and a floorplan that keeps the block's channels free of
logic, sized from the pins that must pass them.

Run r27 ran `make signoff SIGNOFF_FLAGS=--record` on commit 66f4953 from a clean clone, with an
empty build folder and the locked limits beside it: `SIGNOFF PASS pdsch_rx: 30 passed` (the lock
check among them), and every own check passed on the final layout and failed on its bad input. Its
final DEF equals that of the trial run r26. The continuous integration (`.ci/run`) passed on a clean
clone of the same commit.

![Routed pdsch_rx](doc/routed.png)

The picture is the layout of release 2.1 (run r27): the four estimate macros in the west arm, the
four accumulator macros along the south edge, the logic between them, and the notch.

## Targets and results

The figures of release 2.1 are sign-off's on the layout of run r27, and release 2.0's on the
layout of run r25, unless the row names an own check or another run. Release 1.1's figures are run
r18's (commit ce0c0db), release 1.0's runs r13 and r14 (commit 3919297).

| Target | Limit | Release 2.1 (r27, 66f4953) | Release 2.0 (r25, b3eb352) | Release 1.1 (r18, ce0c0db) | Release 1.0 (r13, r14) |
|---|---|---|---|---|---|
| clk_core setup, func, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | +0.205 ns | +0.203 ns | +0.127 ns | +0.152 ns |
| Hold, every corner and mode, 50 ps uncertainty | slack >= 0 | +0.110 ns (ff_n40C_1v95) | +0.126 ns (ff_n40C_1v95) | +0.141 ns | +0.129 ns |
| Shift mode at 20 MHz | slack >= 0 | setup +3.933 ns, hold +0.110 ns | setup +3.934 ns, hold +0.126 ns | setup +3.162 ns, hold +0.141 ns | setup +3.298 ns, hold +0.129 ns |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | 12 (`FIGURE latency_cycles`) | 12 | 12 |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | 518 (`FIGURE subframe_cycles`) | 518 | 518 |
| Function against release 1.1 | bit-exact at every port in every cycle | release 2.0's RTL and netlist; the bench's twelve runs pass on the RTL and the netlists | the locked bench's twelve runs pass unchanged on the RTL and the netlists; 179 register words differ inside, each with its reason, no port (`make equiv-release`, observed in simulation) | (the reference) | n/a |
| Power on the workload at 80 MHz (sign-off's power_mw, goal) | at most 70.0 mW | 63.8 mW, 33.5 mW of it in the macros (estimate) | 63.7 mW, 33.5 mW of it in the macros (estimate) | 88.1 mW | 87.2 mW |
| Power of all but the macros (own check, plan's bar) | at most 31.5 mW | 30.35 mW (`make power-report`) | 30.25 mW (`make power-report`) | 39.3 mW (r19) | n/a |
| Withdrawn 512x32 macro | no instance | none | none | none | none |
| Outline, ports, pins, pin order | those of release 1.1 | frozen check against release 2.0's routed database: base layers, netlist, ports, pins, pin order, outline, met5 and via4 kept, 8 of 8; no cell added, removed, moved or resized | frozen check against release 1.1's final DEF rebuilt from its commit: 4 of 4 (ports, pins, pin order, outline), no exception | (the reference) | (1.1's start) |
| Mean register insertion, each clock, ss and ff (own check) | within 0.10 ns of release 1.1's | clk_core 4.255 ns at ss (+0.081) and 1.683 ns at ff (+0.030); clk_fft 2.171 ns (-0.019) and 0.851 ns (-0.006) | clk_core 4.183 ns at ss (+0.009) and 1.653 ns at ff (+0.000); clk_fft 2.149 ns (-0.041) and 0.842 ns (-0.015) | clk_core 4.174 and 1.653 ns, clk_fft 2.190 and 0.857 ns | n/a |
| Static IR drop, fed at the met5 strap ends, 3 mW a macro | at most 3% per rail | 0.18% (estimate) | 0.18% (estimate) | 0.24% | 0.23% |
| Slew, capacitance, fanout | Liberty's and 0.5 ns | met | met | met | met |
| DRC, LVS, antennas, router checks | clean | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation); antennas of the rerouted nets cured by layer changes, no diode added | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean | clean |
| Last global route before detailed routing, release 1.0's layer adjustments | no overflow | none at the ECO's route (`make check-overflow`, mended); release 2.0's base judged again: none at any of its six routes | none, at each of the stage's three routes and at the routed ECO's incremental routes (`make check-overflow`) | 919 tracks (ECO) | 287 tracks |
| Clock trunks at twice the kit's spacing (settings check) | every trunk, but those named with a reason | 334 of 458; 124 named in `flow/trunk_exceptions.txt` (`make check-trunk-rule`) | none (every clock net at the default rule) | the upper half of the tree's levels | the upper half of the tree's levels |
| Nets rerouted by the ECO (sign-off's frozen figure, goal) | at most the trial's 1,673 | 1,673 | n/a | n/a | n/a |
| Grid current against the technology LEF's average ratings (own check) | every segment and via at or under its rating | worst 59%, a VDD via4 next to an east feed point (1.48 of 2.49 mA); all 242,262 elements matched (`make check-grid-current`) | worst 59% (the check on r25's currents, run r26) | not judged | not judged |
| Wire length; the flow's repair buffers | below release 1.1's | 2.62 m; the flow's cells unchanged | 2.62 m; 15,815 repair buffers, 7.11 mW | 2.98 m; 18,182 buffers, 7.69 mW | n/a |
| Clock spread (own check) | within 0.3 ns | clk_core 0.299 ns at ss, clk_fft 0.073 ns | clk_core 0.261 ns at ss, clk_fft 0.060 ns | clk_core 0.210 ns | clk_core 0.199 ns |
| Scan chains (own checks) | 6 and 2 chains, 10% within a clock, every chain shifts | release 2.0's chains; flush passes on all 8 | clk_core 1,260 to 1,261 flops (within 0.2%), clk_fft 654 and 653; flush passes on all 8 | 1,252 to 1,274 and 654, 653 | 1,244 to 1,246, 653 and 654 |
| Spare cells (own checks) | a few tenths of a percent, recorded | release 2.0's 240, record matches | 240 cells in 24 clusters, placed with the design, record matches | 240 cells | none |
| Hand-off views read back (own check) | LEF equal to the final DEF, model arcs within 10 ps of flat timing | 254 pins, 0 mismatches; worst arc 6.7 ps | 254 pins, 0 mismatches; worst arc 7.1 ps | 254 pins, 0 mismatches; 7.7 ps | 254 pins; 7.4 ps |
| Four-state reset, cells whose output drives nothing (own checks) | none unknown, none but the spares | none unknown; none but the 240 recorded spares | none unknown; none but the 240 recorded spares | the same | none, none |
| Equivalence (own check and sign-off) | synthesized netlist equal to the RTL, final equal to it | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | passes | 8,793 pairs |
| Lines and branches covered | at least 90% | 98.4% and 97.2% | 98.4% and 97.0% | 98.3% and 97.8% | 98.3% and 97.8% |
| Mutants caught | sign-off's bars | 96.7% of the whole draw, 85% control | 96.7% of the whole draw, 85% control | 100%, 95% | 100%, 95% |
| Placed cells, cell area | none | 61,287, 656,762 um2 | 61,287, 656,762 um2 | 66,637, 680,947 um2 | 652,568 um2 |

Power by group on the workload, from sign-off's per-instance table (`make power-report`,
`scripts/power_report.py`); the macro rows are estimates, since the macro's view charges its clock
pins only and sign-off adds a fixed 3 mW a macro:

| Group | Release 1.1 (r18) | Release 2.0 (r23) | Release 2.0 (r25) | Release 2.1 (r27) |
|---|---|---|---|---|
| SRAM macros, Liberty (estimate) | 8 cells, 24.79 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW |
| SRAM macros, 3 mW each added by sign-off (estimate) | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW |
| Flip-flops behind a clock gate | 7,028 cells, 9.42 mW | 8,734 cells, 10.11 mW | 8,734 cells, 8.23 mW | 8,734 cells, 8.23 mW |
| Flip-flops on the free clock | 1,895 cells, 6.53 mW | 185 cells, 0.70 mW | 185 cells, 0.70 mW | 185 cells, 0.70 mW |
| Clock gates | 16 cells, 0.06 mW | 74 cells, 0.33 mW | 90 cells, 0.38 mW | 90 cells, 0.38 mW |
| Clock tree buffers and inverters | 797 cells, 9.88 mW | 795 cells, 8.69 mW | 1,029 cells, 8.14 mW | 1,029 cells, 8.23 mW |
| Repair buffers of the flow | 18,182 cells, 7.69 mW | 16,279 cells, 7.41 mW | 15,815 cells, 7.11 mW | 15,815 cells, 7.12 mW |
| Other cells of the flow (slew, hold, port, spare) | 3,578 cells, 1.03 mW | 3,983 cells, 1.17 mW | 3,520 cells, 1.03 mW | 3,520 cells, 1.03 mW |
| Synthesized logic | 34,559 cells, 4.71 mW | 31,609 cells, 4.54 mW | 31,481 cells, 4.67 mW | 31,481 cells, 4.67 mW |
| All but the macros | 39.33 mW | 32.94 mW | 30.25 mW | 30.35 mW |
| Total (sign-off's power_mw) | 88.11 mW | 66.42 mW | 63.73 mW | 63.83 mW |

The pilot sums' 2,304 flops drew 1.58 mW in r23 behind pilot_ls's unit gate, which the workload
opens in 21.5% of its cycles, while each entry loads once a pilot; behind eight gates by bank and
group of places they draw 0.08 mW, and all 2,938 flops of pilot_ls 0.33 mW against 1.83 mW (runs
r24 and r25).

The trunk ECO moved wires only: the clock tree's buffers draw 0.09 mW more, on trunks whose wire grew
by 1.3% (r26), and the other groups moved by 0.01 mW at most.

The [run records](runs/runs.rst) give the new base's experiments at global route (r20), the release
run r23, the trial layouts that removed the last overflow and brought the power under the bar (r24),
the release run r25, the trunk ECO's trial routes, timing and grid current (r26) and the release run
of 2.1 (r27), with the worst paths and the before-and-after tables. The figures for power and
IR drop, and every slack on a path to or from a macro, are estimates, because the SRAM has a typical
timing view only (derated by 10%) and each macro is taken at 3 mW.

## What is closed and what is open

Landed for release 3.0, which is open: release 2.1 rebuilt from its commit and checked equal to r27's
final DEF (`make release21`, r29); the diagnosis of release 2.1's cells by cause, its setup slack by
endpoint and its widest nets (r29); a count of the placed cell area and of the flow's buffers from a
netlist and the kit's LEF (`make check-cells`), which release 2.1's netlist fails at 656,762 um2 and
16,456 buffers; the trunk rule check with roots and trunks above clock gates ruled
(`make check-trunk-rule-roots`), which release 2.1's layout fails on its 2 named roots and 20 named
trunks above clock gates; the overflow of a global route by region (`make overflow-regions`); and the
trial flow with the trials of r30. Release 2.1's power by group stands in `runs/r27_power.json` as the
reference for release 3.0.

Open for release 3.0, with the best trial figure and what limits it (r30):

- Placed cell area at most 620,000 um2: best 649,602 um2 at global route, with the placer's repair
  kept (trial T); without it 660,278 um2 with setup failing (S). The limit repair of a placement that
  the placer did not spread for its buffers takes about 7,000 buffers, and sizing replaces the rest.
- The flow's buffers for timing and limits at most 10,000: best 8,889 at global route with setup
  failing by 0.37 ns (C), 11,505 on the final layout of trial A with setup met at global route.
- Every trunk ruled from the tree on with no overflow: 40 tracks at the last global route on release
  2.1's placement (T), 980 on the trial flow's (A).
- Each clock's insertion within 0.07 ns of release 1.1's: met in trials K and T; clk_core's spread at
  ss at most 0.25 ns: best 0.262 ns (K).
- Setup slack of +0.10 ns, power under 63.8 mW and 29.5 mW outside the macros, and sign-off of a
  release 3.0 layout: not reached, since no trial layout was taken to sign-off.
- Register copies per lane kept apart through synthesis and repair, with a script that finds joined
  copies (DR-33): not started. The widest nets carry under 4% of release 2.1's buffers (r29).
- The hand-off views, integration notes and release run of a release 3.0 layout: not started.

Closed in release 2.1: the clock trunks at twice the kit's spacing wherever the global route has room,
as a metal-only ECO on release 2.0's routed database, with no cell added, removed, moved or resized,
met5 and via4 kept, and the nets rerouted bounded by a goal (r26, r27); the trunks without the rule
named with their reasons and held to the DEF by the trunk rule check; no overflow at the ECO's last
global route, judged by the mended overflow check, which also found release 2.0's six routes clean;
the grid's current judged against the kit's ratings on release 2.0's and 2.1's layouts, worst 59%;
release 2.0's rebuilt DEF checked equal to its release run's; the whole sign-off and every own check
with its bad input; the hand-off views written from the ECO's database and read back.

Open:

- 124 of the 458 trunks keep the default rule, both roots among them, because with the rule the global
  route overflowed where they run (r26). The ECO may not move a cell, and no layer or route cleared the
  congestion; a new placement could. Sign-off has no crosstalk check, so the coupling onto the trunks,
  with or without the rule, is unanalysed.
- The ECO moved clk_core's mean insertion up by 0.072 ns, to +0.081 ns against release 1.1's (bar
  0.10 ns), and its spread at ss to 0.299 ns (bar 0.3 ns). Both pass with little room, and the ECO has
  no cell to trim the root with.
- The grid check takes the technology LEF's ratings as they stand, at a junction temperature of 90 C,
  and a via's rating per cut, as the LEF's comments give it. It judges static currents at the
  workload's power, with each macro at 3 mW (estimates), and neither RMS nor peak current. The cells'
  li1 and mcon are not in sign-off's tables, so they are not judged.
- The power of all but the macros moved by 0.8 mW between trial layouts of release 2.0's RTL (r24);
  the margin under the bar (1.15 mW in r27) is a layout's, not the RTL's.
- The equivalence checker named no register that differs between release 1.1's RTL and release 2.0's
  netlist (unmatched registers, since the new gates have no partner). The registers that differ are
  named by a side-by-side simulation of both RTLs on the bench's runs (`make equiv-release`), which
  observes, not proves: 179 register words, each with its reason, and no output port.
- Sign-off's comparison of the final netlist with the RTL leaves points to random cycles, which the
  project's own proof of the synthesized netlist covers (`make equiv-synth`).
- Mutants (r27): sign-off set aside 100 and 108 (an accumulator port's clock gate held open, by its
  rule, without proof) and four survive the bench: 4 (`contribution_seen` in `rtl/elem_seq.sv` stuck
  at 1), 102 and 109 (`configured` in `rtl/cfg_decode.sv` set early or never reset) and 107
  (`final_repetition` in `rtl/elem_seq.sv` never reset). The testbench is no longer locked, and each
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
| `make signoff` | Builds everything to the merged GDS, release 2.0's routed database and the trunk ECO on it, runs the whole sign-off, then every own check on the final layout, each also on its bad input, the power report and the hand-off views with their read-back (63 minutes from an empty build folder, r27); an own check that fails is reported as failed, unless `signoff/pending` lists it |
| `make model`, `make model-test` | Regenerates the testbench vectors from the reference model, and checks the model's pilot sequence |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco` | The flow from synthesis to the routed ECO, which is release 2.0's final layout |
| `make trunks`, `make check-base` | The trunk ECO of release 2.1 on release 2.0's routed database, and the check that this database's DEF equals release 2.0's release run's (sha256 6022603154d5...) |
| `make trunk-trial` | Routes the trunks globally until no overflow is left, keeping at the default rule the trunks that cross the most congested edges, and writes `flow/trunk_exceptions.txt` |
| `make final` | The final database, DEF, netlists, SDC and the GDS |
| `make release21` | Rebuilds release 2.1 from commit 66f4953 with that commit's own flow in `build/release21`, and checks that its final DEF equals run r27's (sha256 426aa1699a58...) |
| `make check-cells`, `make check-cells-bad` | Counts the placed cell area and the flow's buffers for timing and limits in the final netlist against release 3.0's targets, and sees release 2.1's netlist fail both |
| `make check-trunk-rule-roots`, `make check-trunk-rule-roots-bad` | The trunk rule check that also fails on a named root or a named trunk above a clock gate, and a copy of the final DEF that names clk_core's root, which must fail |
| `make overflow-regions`, `make slack-histogram CHECK_DB=...` | The overflow of a congestion report by region, and the setup slack of a saved layout by endpoint |
| `make release11` | Rebuilds release 1.1 from commit e223171 with that commit's own flow (which rebuilds release 1.0 from commit 3919297 first), and checks that its final DEF equals run r18's (sha256 20d7e623...) |
| `make spare-record`, `make check-spare-record` | Writes the record of the placed spares, and compares the committed one with the layout |
| `make power-report` | Splits sign-off's per-instance power table by group and unit against release 1.1's, and fails above the plan's 31.5 mW outside the macros |
| `make equiv-release` | Runs release 1.1's RTL and this one side by side on the bench's runs and lists every register that differs, with its reason |
| `make views`, `make views-check` | The hand-off views in `build/views`, and their read-back as the chip would read them |
| `make equiv`, `make equiv-synth` | Proves the placed netlist equal to the RTL, and the synthesized netlist register by register |
| `make reset-x` | Four-state simulation: no control output is unknown after reset |
| `make check-floorplan`, `make check-clocks`, `make scan-flush`, `make check-open-outputs`, `make check-supply-sources` | The floorplan and scan targets, clock spread and insertion, the scan shift through every chain, cells that drive nothing, and sign-off's feed points against the layout |
| `make check-overflow` | The overflow of the global route before detailed routing, in release 2.0's global-route stage and in the trunk ECO, from the line that the flow prints after each route (none allowed) |
| `make check-trunk-rule` | Reads the final DEF: every trunk has the double-spacing rule but those named in `flow/trunk_exceptions.txt`, and no other net has it |
| `make check-grid-current` | Every segment and via of sign-off's VDD and VSS currents against the technology LEF's average rating, with widths and cuts from the final DEF |

Earlier releases stay buildable. Release 2.0's final layout is the routed ECO of this tree's flow
(`make eco`, checked by `make check-base`); to sign it off as it was released, check out commit
b3eb352 and run `make signoff` there. For release 1.0 or 1.1, check out commit 3919297 (1.0) or
e223171 (1.1) and run `make final` or `make signoff` there; `make release11` here does the latter's
`make final` in `build/release11`, and `make release21` does release 2.1's (commit 66f4953) in
`build/release21`. To rebuild a release 3.0 trial, check out commit 0f47258 and run
`make BUILD=FOLDER global-route TRIAL="..."` with the switches that r30 gives.

The [pdsch_rx integration notes](doc/integration.rst) tell you how to place, feed, clock, time and
test the block in a chip.
