# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, divides every pilot by the cell's own reference value and estimates the channel of every
frequency hop, keeps the hops phase-aligned with one drift loop, combines the repetitions of a
transport block by maximum-ratio combining in two lanes, and streams the combined elements to the
soft demapper. It is hardened flat on sky130hd at 80 MHz, with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn 512x32 macro, on an L-shaped
outline whose north-east quarter holds the modem's FFT.

This is release 1.0, commit 3919297, tagged `v1.0`. Run r14 built it from a clean clone with
`make signoff` and `make views`: `SIGNOFF PASS pdsch_rx: 30 passed`, and every own check passed.

![Routed pdsch_rx](doc/routed.png)

The picture is the released layout (run r13): the four estimate macros in the west arm, the four
accumulator macros along the south edge, the logic between them, and the notch.

## Targets and results

The sign-off command passes on the released layout (`SIGNOFF PASS`, run r14), and so does every own
check. The release run reproduced the layout of run r13 byte for byte, so the figures below are
those of both runs. They are sign-off's unless the row names an own check.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| clk_core setup, func, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | +0.152 ns | r13 (7930d13), r14 (3919297) |
| clk_fft setup, 0.5 ns uncertainty | slack >= 0 at 16.276 ns | met (+6.24 ns on clk_fft paths) | r13 (7930d13), r14 (3919297) |
| Hold, every corner and mode, 50 ps uncertainty | slack >= 0 | +0.129 ns (ff_n40C_1v95) | r13 (7930d13), r14 (3919297) |
| Shift mode at 20 MHz | slack >= 0 | setup +3.298 ns, hold +0.129 ns | r13 (7930d13), r14 (3919297) |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | r13 (7930d13), r14 (3919297) |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | r13 (7930d13), r14 (3919297) |
| Withdrawn 512x32 macro | no instance | none | r13 (7930d13), r14 (3919297), floorplan check |
| Utilization of the free L area | 45%, fixes the outline at RTL freeze | outline sized for 45.0% at freeze; the final cells fill 49.5% | r13 (7930d13), r14 (3919297), floorplan check |
| Outline (locked at RTL freeze) | die_area_um2 4,085,900 to 4,085,940 | 4,085,919 (2,311.04 x 1,768.00 um) | r13 (7930d13), r14 (3919297) |
| Static IR drop, fed at the met5 strap ends, 3 mW a macro | at most 3% per rail | 0.23% on VDD and on VSS (estimate) | r13 (7930d13), r14 (3919297) |
| Slew, capacitance, fanout | Liberty's and 0.5 ns | met | r13 (7930d13), r14 (3919297) |
| DRC, LVS, antennas, router checks | clean | clean (SRAMs as the kit's black boxes) | r13 (7930d13), r14 (3919297) |
| Clock spread and insertion (own check) | spread within 0.3 ns | clk_core 0.199 ns, insertion 4.03 to 4.23 ns at ss; clk_fft 0.058 ns, 2.16 to 2.21 ns | r13 (7930d13), r14 (3919297) |
| Scan flush through every chain (own check) | every chain shifts | 8 of 8 on the routed netlist | r13 (7930d13), r14 (3919297) |
| Scan chain balance (own check) | each clock's share of the chains with the shortest longest chain, 10% within a clock | 6 on clk_core (1,244 to 1,246 flops), 2 on clk_fft (653, 654), 0.2% within a clock | r13 (7930d13), r14 (3919297) |
| Hand-off views read back (own check) | LEF equal to the final DEF, model arcs within 10 ps of flat timing | 254 pins, 0 mismatches; worst arc 7.4 ps | r12 (f0d1313), r14 (3919297) |
| Four-state reset (own check) | no unknown control output | none, on the routed netlist | r13 (7930d13), r14 (3919297) |
| Cells whose output drives nothing (own check) | none | none | r13 (7930d13), r14 (3919297) |
| Synthesized cells | at most 76,000 | 42,576 | r13 (7930d13), r14 (3919297) |
| Lines and branches covered | at least 90% | 98.3% and 97.8% | r13 (7930d13), r14 (3919297) |
| Mutants caught | sign-off's bars | 100% data, 95% control | r13 (7930d13), r14 (3919297) |
| Power, workload at 80 MHz | none | 87.2 mW, 48.8 mW of it in the macros (estimate) | r13 (7930d13), r14 (3919297) |

Run r13 is the whole sign-off and every own check on the layout of commit 7930d13, which the
release builds again unchanged. Its only miss was the record of sign-off's figures, which still held
those of the layout before the pilot reference, so the figures were recorded anew, and the record
passes in r14
([`runs/signoff.csv`](runs/signoff.csv)). The [run records](runs/runs.rst) give the worst paths and
the history, from the first synthesis to the release.

The figures for power and IR drop, and every slack on a path to or from a macro, are estimates,
because the SRAM has a typical timing view only (derated by 10%) and each macro is taken at 3 mW.

## What is closed and what is open

Closed: the specification, interface document and integration notes in [doc/](doc/), the bit-exact reference
model with its vectors and a second implementation of the pilot sequence, the RTL at full size with
the cell-specific pilot reference, the self-checking testbench (twelve runs, on the RTL and the
netlists), coverage and mutants, the constraints of both modes, the floorplan, power grid with its
feed points, scan, clock trees, routing, the routed ECO, the merged GDS, the whole sign-off, the
hand-off views and their read-back, and the project's own checks, each also seen to fail on a bad
input.

Open: the weaknesses that the specification lists (Status and known weaknesses). Among them are
the following.

- Sign-off's comparison of the final netlist with the RTL leaves 676 of 26,857 points to random
  cycles, which the project's own register-by-register proof of the synthesized netlist covers.
- The drift loop locks on an alias beyond its pull-in range, and nothing detects it.
- The models were read back but not yet used in a chip-level design.

## Building and testing

You need the installed tools listed in the [tool notes](tools/README.rst) and the sign-off command
`signoff`. Before the first build, make `build/` a symbolic link to a folder outside the repository.
A stage reruns only when the content of its inputs or settings changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model against the second implementation, the bench with coverage and mutants, release 1.0 rebuilt and compared with its release run, the patch to placement with the floorplan, scan and spare checks, the equivalence of the spliced and the patched netlists, the four-state reset check and the early sign-off run |
| `make signoff` | Builds everything to the merged GDS, runs the whole sign-off, then every own check on the final layout, each also on its bad input, and the hand-off views with their read-back (about an hour) |
| `make model`, `make model-test` | Regenerates the testbench vectors from the reference model, and checks the model's pilot sequence |
| `make start` | Rebuilds release 1.0 from its commit in `build/start` with that commit's own flow, and checks that its final DEF equals the release run's (sha256 373fc4b9...) |
| `make patch-netlist` | Synthesizes the RTL with release 1.0's settings, runs the equivalence between the two syntheses, and writes the patch and the spliced netlist |
| `make patch` | The patch on the release 1.0 layout (`11_patch`), its detailed routing (`12_patch_route`) and timing repair (`13_patch_repair`) |
| `make final` | The final database, DEF, netlists, SDC and the GDS |
| `make spare-record`, `make frozen-except` | Writes the record of the spare cells and the frozen check's exceptions from the patch; `check-spare-record` and `check-frozen-except` compare the committed ones |
| `make place`, `make cts`, `make route`, `make eco` | The release 1.0 flow from synthesis to the routed ECO, on the present RTL; the patch does not use it |
| `make views` | The hand-off views in `build/views`: GDS, abstract LEF, netlists with and without supply pins, SPEF and a Liberty model for each corner, an SDC for each mode |
| `make views-check` | Reads the views back as the chip would and compares them with the final layout and flat timing |
| `make equiv`, `make equiv-synth` | Proves the patched placement's netlist equal to the RTL, and the spliced netlist register by register |
| `make reset-x` | Four-state simulation: no control output is unknown after reset |
| `make check-floorplan`, `make check-clocks`, `make scan-flush`, `make check-open-outputs`, `make check-supply-sources` | The floorplan and scan targets, clock spread and insertion, the scan shift through every chain, cells that drive nothing, and sign-off's feed points against the layout |

Release 1.0 stays buildable: `make start` builds it from commit 3919297 with that commit's files
alone, or check out that commit and run `make final` or `make signoff` there.

The [pdsch_rx integration notes](doc/integration.rst) tell you how to place, feed, clock, time and
test the block in a chip.
