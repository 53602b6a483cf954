# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, divides every pilot by the cell's own reference value and estimates the channel of every
frequency hop, keeps the hops phase-aligned with one drift loop, combines the repetitions of a
transport block by maximum-ratio combining in two lanes, and streams the combined elements to the
soft demapper. It is hardened flat on sky130hd at 80 MHz, with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn 512x32 macro, on an L-shaped
outline whose north-east quarter holds the modem's FFT.

This is release 1.1. It aligns the phase of the data and of the channel estimates with the
oscillator in time: every element is rotated at the middle of its symbol, and every estimate is
derotated at its own pilots' time (the specification's Phase accumulator and Derotation and track
averaging). It was made as a functional ECO on the release 1.0 layout, which the build first
rebuilds from its commit and compares with the release run, and it leaves 240 spare cells for a
later fix in metal alone. No cell of release 1.0 was sized or moved. Run r18 ran `make signoff
SIGNOFF_FLAGS=--record` on commit ce0c0db from a clean clone, with an empty build folder: `SIGNOFF
PASS pdsch_rx: 29 passed` (the lock check does not apply in a clean clone, and passed on its own in
the working tree), and every own check passed on the final layout and failed on its bad input. The
continuous integration passed on a clean clone of the same commit.

![Routed pdsch_rx](doc/routed.png)

The picture is the layout of release 1.1 (run r18): the four estimate macros in the west arm, the
four accumulator macros along the south edge, the logic between them, and the notch.

## Targets and results

The figures of release 1.1 are sign-off's on the layout of run r18 unless the row names an own
check. Release 1.0's figures stand beside them, from runs r13 and r14 (commit 3919297).

| Target | Limit | Release 1.1 (r18, ce0c0db) | Release 1.0 (r13, r14) |
|---|---|---|---|
| clk_core setup, func, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | +0.127 ns | +0.152 ns |
| Hold, every corner and mode, 50 ps uncertainty | slack >= 0 | +0.141 ns (ff_n40C_1v95) | +0.129 ns |
| Shift mode at 20 MHz | slack >= 0 | setup +3.162 ns, hold +0.141 ns | setup +3.298 ns, hold +0.129 ns |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | 12 |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | 518 |
| Phase error of the combined elements against the oscillator, mean, 40 Hz / 250 Hz | none (DR-16, DR-17) | 0.29 / 0.33 degrees, the datapath's rounding floor (`model/phase_error.py`) | 1.47 / 8.66 degrees |
| Withdrawn 512x32 macro | no instance | none | none |
| Outline (locked at RTL freeze), pins, pin order, start cells' places, clock trees | unchanged from release 1.0 | frozen check passes: no change outside the 1,037 named exceptions; 5,137 cells added, 881 removed, 0 resized, 0 moved, 9,817 nets rerouted | (the start) |
| Static IR drop, fed at the met5 strap ends, 3 mW a macro | at most 3% per rail | 0.24% on VDD and on VSS (estimate) | 0.23% on VDD and on VSS |
| Slew, capacitance, fanout | Liberty's and 0.5 ns | met | met |
| DRC, LVS, antennas, router checks | clean | clean (0 DRC markers, LVS clean, 0 router violations, no antenna violation) | clean |
| Clock spread and insertion (own check) | spread within 0.3 ns | clk_core 0.210 ns, insertion 4.07 to 4.28 ns at ss; clk_fft 0.057 ns, 2.16 to 2.21 ns | clk_core 0.199 ns, 4.03 to 4.23 ns at ss |
| Scan flush through every chain (own check) | every chain shifts | 8 of 8 on the routed netlist (1,252 to 1,274 and 654, 653 flops) | 8 of 8 |
| Scan chain balance (own check) | 6 and 2 chains, 10% within a clock | clk_core 1,252 to 1,274 flops (1.8%), clk_fft 654 and 653 | 1,244 to 1,246, 653 and 654 |
| Spare cells (own checks) | a few tenths of a percent, recorded | 240 cells in 24 clusters (0.36% of the 66,637 placed cells), record matches | none |
| Hand-off views read back (own check) | LEF equal to the final DEF, model arcs within 10 ps of flat timing | 254 pins, 0 mismatches; worst arc 7.7 ps (r18) | 254 pins, 0 mismatches; 7.4 ps |
| Four-state reset, cells whose output drives nothing (own checks) | none unknown, none but the spares | none unknown; none but the 240 recorded spares | none, none |
| Equivalence (own check and sign-off) | spliced netlist equal to the RTL, final equal to it | spliced netlist proved equal to the RTL register by register; sign-off's equivalence of the final netlist with it passes | 8,793 pairs |
| Lines and branches covered | at least 90% | 98.3% and 97.8% | 98.3% and 97.8% |
| Mutants caught | sign-off's bars | 100% data, 95% control | 100%, 95% |
| Power, workload at 80 MHz | none | 88.1 mW, 48.8 mW of it in the macros (estimate) | 87.2 mW (estimate) |

The [run records](runs/runs.rst) give the patch (r15) and the release runs (r16, and r17 and r18
from a clean clone), with the worst paths and the frozen check's figures. The figures for power and
IR drop, and every slack on a path to or from a macro, are estimates, because the SRAM has a typical
timing view only (derated by 10%) and each macro is taken at 3 mW.

## What is closed and what is open

Closed: the specification, interface document and integration notes in [doc/](doc/), the bit-exact
reference model of both releases with its vectors, the phase error and pull-in simulations, and a
second implementation of the pilot sequence, the RTL at full size, the self-checking testbench
(twelve runs, on the RTL and the netlists), coverage and mutants, the constraints of both modes,
release 1.0's layout rebuilt from its commit and equal to its release run, the functional ECO of
release 1.1 on it (equivalence between the two syntheses, copied cones, spliced netlist proved equal
to the RTL, placement, scan insertion, spare cells, routing, repair), the merged GDS, the whole
sign-off with the frozen check against release 1.0, in which no start cell was sized or moved (r18;
7 sized and 4 moved in r17), the hand-off views and their read-back, and the project's own checks,
each also seen to fail on a bad input.

Open: the weaknesses that the specification lists (Status and known weaknesses), and these.

- Global routing of release 1.0 overflowed 287 tracks, and the ECO's incremental global route 919
  tracks on 799 gcell edges in the released layout (r18; 898 on 777 in r17). Detailed routing ends
  with 0 markers. Only a new base removes them.
- The equivalence run between the two syntheses names 328 to 331 registers from run to run; the patch
  takes whole vectors, so it came out the same each time it was seen.
- Sign-off's comparison of the final netlist with the RTL leaves 669 of 27,133 points to random
  cycles (r18), which the project's own register-by-register proof of the spliced netlist covers.
- The drift loop locks on an alias beyond its pull-in range, and nothing detects it; on such an alias
  release 1.1 gives more sign errors than release 1.0 (specification, pull-in table).
- The models were read back but not yet used in a chip-level design.
- One control mutant survives sign-off's draw (r18): `configured` in `rtl/cfg_decode.sv` stuck at 1,
  which only the first configuration after a core reset could see, through the flag that clears the
  tracks and offsets. That the reset has already cleared them, so no port changes, was argued (r04,
  r06), not proved, and no test kills the mutant.

## Building and testing

You need the installed tools listed in the [tool notes](tools/README.rst) and the sign-off command
`signoff`. Before the first build, make `build/` a symbolic link to a folder outside the repository.
A stage reruns only when the content of its inputs or settings changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model against the second implementation, the bench with coverage and mutants, release 1.0 rebuilt and compared with its release run, the patch to placement with the floorplan, scan and spare checks, the equivalence of the spliced and the patched netlists, the four-state reset check and the early sign-off run |
| `make signoff` | Builds everything to the merged GDS, runs the whole sign-off, then every own check on the final layout, each also on its bad input, and the hand-off views with their read-back (85 minutes from an empty build folder, r18) |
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
