# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, divides every pilot by the cell's own reference value and estimates the channel of every
frequency hop, keeps the hops phase-aligned with one drift loop, combines the repetitions of a
transport block by maximum-ratio combining in two lanes, and streams the combined elements to the
soft demapper. It is hardened flat on sky130hd at 80 MHz, with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn 512x32 macro, on an L-shaped
outline whose north-east quarter holds the modem's FFT.

This is release 2.0. It recovers power at its causes while the function stays bit-exact with
release 1.1 at every port in every cycle: a clock gate on each port of each macro, opened by the
port's select, and clock gates by register group in out_stream, phase_acc, elem_seq, the lanes' rows
and register pairs, and the pilot sums. It is a new layout of the same block: the outline, the
ports, the pins and their order are those of release 1.1, which the build rebuilds from its commit
and compares with sign-off's frozen check, and the floorplan keeps the block's channels free of
logic, sized from the pins that must pass them. Run r25 ran `make signoff SIGNOFF_FLAGS=--record` on
commit b3eb352 from a clean clone, with an empty build folder and the locked limits beside it:
`SIGNOFF PASS pdsch_rx: 30 passed` (the lock check among them), and every own check passed on the
final layout and failed on its bad input. The continuous integration (`.ci/run`) passed on a clean
clone of the same commit.

![Routed pdsch_rx](doc/routed.png)

The picture is the layout of release 2.0 (run r25): the four estimate macros in the west arm, the
four accumulator macros along the south edge, the logic between them, and the notch.

## Targets and results

The figures of release 2.0 are sign-off's on the layout of run r25 unless the row names an own
check or another run. Release 1.1's figures are run r18's (commit ce0c0db), release 1.0's runs r13
and r14 (commit 3919297).

| Target | Limit | Release 2.0 (r25, b3eb352) | Release 1.1 (r18, ce0c0db) | Release 1.0 (r13, r14) |
|---|---|---|---|---|
| clk_core setup, func, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | +0.203 ns | +0.127 ns | +0.152 ns |
| Hold, every corner and mode, 50 ps uncertainty | slack >= 0 | +0.126 ns (ff_n40C_1v95) | +0.141 ns | +0.129 ns |
| Shift mode at 20 MHz | slack >= 0 | setup +3.934 ns, hold +0.126 ns | setup +3.162 ns, hold +0.141 ns | setup +3.298 ns, hold +0.129 ns |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | 12 | 12 |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | 518 | 518 |
| Function against release 1.1 | bit-exact at every port in every cycle | the locked bench's twelve runs pass unchanged on the RTL and the netlists; 179 register words differ inside, each with its reason, no port (`make equiv-release`, observed in simulation) | (the reference) | n/a |
| Power on the workload at 80 MHz (sign-off's power_mw, goal) | at most 70.0 mW | 63.7 mW, 33.5 mW of it in the macros (estimate) | 88.1 mW | 87.2 mW |
| Power of all but the macros (own check, plan's bar) | at most 31.5 mW | 30.25 mW (`make power-report`) | 39.3 mW (r19) | n/a |
| Withdrawn 512x32 macro | no instance | none | none | none |
| Outline, ports, pins, pin order | those of release 1.1 | frozen check against release 1.1's final DEF rebuilt from its commit: 4 of 4 (ports, pins, pin order, outline), no exception | (the reference) | (1.1's start) |
| Mean register insertion, each clock, ss and ff (own check) | within 0.10 ns of release 1.1's | clk_core 4.183 ns at ss (+0.009) and 1.653 ns at ff (+0.000); clk_fft 2.149 ns (-0.041) and 0.842 ns (-0.015) | clk_core 4.174 and 1.653 ns, clk_fft 2.190 and 0.857 ns | n/a |
| Static IR drop, fed at the met5 strap ends, 3 mW a macro | at most 3% per rail | 0.18% (estimate) | 0.24% | 0.23% |
| Slew, capacitance, fanout | Liberty's and 0.5 ns | met | met | met |
| DRC, LVS, antennas, router checks | clean | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean | clean |
| Last global route before detailed routing, release 1.0's layer adjustments | no overflow | none, at each of the stage's three routes and at the routed ECO's incremental routes (`make check-overflow`) | 919 tracks (ECO) | 287 tracks |
| Wire length; the flow's repair buffers | below release 1.1's | 2.62 m; 15,815 repair buffers, 7.11 mW | 2.98 m; 18,182 buffers, 7.69 mW | n/a |
| Clock spread (own check) | within 0.3 ns | clk_core 0.261 ns at ss, clk_fft 0.060 ns | clk_core 0.210 ns | clk_core 0.199 ns |
| Scan chains (own checks) | 6 and 2 chains, 10% within a clock, every chain shifts | clk_core 1,260 to 1,261 flops (within 0.2%), clk_fft 654 and 653; flush passes on all 8 | 1,252 to 1,274 and 654, 653 | 1,244 to 1,246, 653 and 654 |
| Spare cells (own checks) | a few tenths of a percent, recorded | 240 cells in 24 clusters, placed with the design, record matches | 240 cells | none |
| Hand-off views read back (own check) | LEF equal to the final DEF, model arcs within 10 ps of flat timing | 254 pins, 0 mismatches; worst arc 7.1 ps | 254 pins, 0 mismatches; 7.7 ps | 254 pins; 7.4 ps |
| Four-state reset, cells whose output drives nothing (own checks) | none unknown, none but the spares | none unknown; none but the 240 recorded spares | the same | none, none |
| Equivalence (own check and sign-off) | synthesized netlist equal to the RTL, final equal to it | synthesized netlist proved equal to the RTL (registers free); sign-off's equivalence of the final netlist with it passes | passes | 8,793 pairs |
| Lines and branches covered | at least 90% | 98.4% and 97.0% | 98.3% and 97.8% | 98.3% and 97.8% |
| Mutants caught | sign-off's bars | 96.7% of the whole draw, 85% control | 100%, 95% | 100%, 95% |
| Placed cells, cell area | none | 61,287, 656,762 um2 | 66,637, 680,947 um2 | 652,568 um2 |

Power by group on the workload, from sign-off's per-instance table (`make power-report`,
`scripts/power_report.py`); the macro rows are estimates, since the macro's view charges its clock
pins only and sign-off adds a fixed 3 mW a macro:

| Group | Release 1.1 (r18) | Release 2.0 (r23) | Release 2.0 (r25) |
|---|---|---|---|
| SRAM macros, Liberty (estimate) | 8 cells, 24.79 mW | 8 cells, 9.48 mW | 8 cells, 9.48 mW |
| SRAM macros, 3 mW each added by sign-off (estimate) | 8 cells, 24.00 mW | 8 cells, 24.00 mW | 8 cells, 24.00 mW |
| Flip-flops behind a clock gate | 7,028 cells, 9.42 mW | 8,734 cells, 10.11 mW | 8,734 cells, 8.23 mW |
| Flip-flops on the free clock | 1,895 cells, 6.53 mW | 185 cells, 0.70 mW | 185 cells, 0.70 mW |
| Clock gates | 16 cells, 0.06 mW | 74 cells, 0.33 mW | 90 cells, 0.38 mW |
| Clock tree buffers and inverters | 797 cells, 9.88 mW | 795 cells, 8.69 mW | 1,029 cells, 8.14 mW |
| Repair buffers of the flow | 18,182 cells, 7.69 mW | 16,279 cells, 7.41 mW | 15,815 cells, 7.11 mW |
| Other cells of the flow (slew, hold, port, spare) | 3,578 cells, 1.03 mW | 3,983 cells, 1.17 mW | 3,520 cells, 1.03 mW |
| Synthesized logic | 34,559 cells, 4.71 mW | 31,609 cells, 4.54 mW | 31,481 cells, 4.67 mW |
| All but the macros | 39.33 mW | 32.94 mW | 30.25 mW |
| Total (sign-off's power_mw) | 88.11 mW | 66.42 mW | 63.73 mW |

The pilot sums' 2,304 flops drew 1.58 mW in r23 behind pilot_ls's unit gate, which the workload
opens in 21.5% of its cycles, while each entry loads once a pilot; behind eight gates by bank and
group of places they draw 0.08 mW, and all 2,938 flops of pilot_ls 0.33 mW against 1.83 mW (runs
r24 and r25).

The [run records](runs/runs.rst) give the new base's experiments at global route (r20), the release
run r23, the trial layouts that removed the last overflow and brought the power under the bar (r24),
and the release run r25, with the worst paths and the before-and-after tables. The figures for power and
IR drop, and every slack on a path to or from a macro, are estimates, because the SRAM has a typical
timing view only (derated by 10%) and each macro is taken at 3 mW.

## What is closed and what is open

Closed: the clock gates of release 2.0 in the RTL, with the bench passing unchanged on the RTL and
the netlists; the power report by group and unit, with release 1.1's as the baseline (r19), and the
power of all but the macros under the plan's 31.5 mW (30.25 mW, r25); the new base with its channels
sized from their pins (specification, Floorplan), and no overflow at the last global route before
detailed routing with release 1.0's layer adjustments (r24, r25); the spares placed with the design
and recorded; each clock's mean insertion within 0.10 ns of release 1.1's, trimmed on the routed
tree; the frozen comparison with release 1.1's abstract, rebuilt from its commit; the registers that
differ from release 1.1, each with its reason; the whole sign-off and every own check with its bad
input; the hand-off views and their read-back.

Open:

- The power of all but the macros moved by 0.8 mW between trial layouts of the same RTL (29.46 mW
  and 30.25 mW, r24), with the size of the clock tree, so the margin under the bar (1.25 mW in r25)
  is a layout's, not the RTL's.
- The overflow is nil on this layout; trial layouts showed that 1 to 4 tracks come and go with small
  changes of the netlist (r24), and `make check-overflow` fails the build where they come back.
- Two of the changes that removed it give up margin that no check here measures: the clock nets have
  no double-spacing rule any more, so coupling onto the trunks is wider than before and unanalysed
  (sign-off has no crosstalk check), and the met4 straps stand twice as far apart, so each via stack
  to the rails carries about twice the current; sign-off's IR check passes at 0.18%, and no current
  density of the grid was judged apart from it.
- The equivalence checker named no register that differs between release 1.1's RTL and release
  2.0's netlist: it ended without an answer (unmatched registers, since the new gates have no
  partner). The registers that differ are named by a side-by-side simulation of both RTLs on the
  bench's runs (`make equiv-release`), which observes, not proves: 179 register words, each with its
  reason, and no output port.
- Sign-off's comparison of the final netlist with the RTL leaves points to random cycles, which the
  project's own register-by-register proof of the synthesized netlist covers (`make equiv-synth`).
- Mutants (r25): sign-off set aside the two that hold an accumulator port's clock gate open (100
  and 108; by its rule, without proof, since they change only a macro's idle pins), proved two others
  equivalent, and four survive the locked bench, which can be given no test for them: 4
  (`contribution_seen` in `rtl/elem_seq.sv` stuck at 1, proved equivalent in r23 and left unproved
  here), 102 and 109 (`configured` in `rtl/cfg_decode.sv` stuck at 1, or never reset) and 107
  (`final_repetition` in `rtl/elem_seq.sv` never reset). That none changes a port is argued, not
  proved: `configured` matters only to the first configuration after a core reset, whose tracks and
  offsets the reset has already cleared (r04, r06), `final_repetition` is written in APPLY before any
  subframe reads it, while before the first configuration it reaches only pair registers whose valid
  is low, and r23 proved mutant 4 equivalent on an RTL whose elem_seq is the same.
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
| `make signoff` | Builds everything to the merged GDS, rebuilds release 1.1's final DEF from its commit, runs the whole sign-off, then every own check on the final layout, each also on its bad input, the power report and the hand-off views with their read-back (80 minutes from an empty build folder, r25); an own check that fails is reported as failed, unless `signoff/pending` lists it |
| `make model`, `make model-test` | Regenerates the testbench vectors from the reference model, and checks the model's pilot sequence |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco` | The flow from synthesis to the routed ECO |
| `make final` | The final database, DEF, netlists, SDC and the GDS |
| `make release11` | Rebuilds release 1.1 from commit e223171 with that commit's own flow (which rebuilds release 1.0 from commit 3919297 first), and checks that its final DEF equals run r18's (sha256 20d7e623...) |
| `make spare-record`, `make check-spare-record` | Writes the record of the placed spares, and compares the committed one with the layout |
| `make power-report` | Splits sign-off's per-instance power table by group and unit against release 1.1's, and fails above the plan's 31.5 mW outside the macros |
| `make equiv-release` | Runs release 1.1's RTL and this one side by side on the bench's runs and lists every register that differs, with its reason |
| `make views`, `make views-check` | The hand-off views in `build/views`, and their read-back as the chip would read them |
| `make equiv`, `make equiv-synth` | Proves the placed netlist equal to the RTL, and the synthesized netlist register by register |
| `make reset-x` | Four-state simulation: no control output is unknown after reset |
| `make check-floorplan`, `make check-clocks`, `make scan-flush`, `make check-open-outputs`, `make check-supply-sources` | The floorplan and scan targets, clock spread and insertion, the scan shift through every chain, cells that drive nothing, and sign-off's feed points against the layout |
| `make check-overflow` | The overflow of the last global route before detailed routing, from the router's log (none allowed) |

Releases 1.0 and 1.1 stay buildable: check out commit 3919297 (1.0) or e223171 (1.1) and run
`make final` or `make signoff` there; `make release11` here does the latter's `make final` in
`build/release11`.

The [pdsch_rx integration notes](doc/integration.rst) tell you how to place, feed, clock, time and
test the block in a chip.
