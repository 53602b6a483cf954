# pdsch_rx

pdsch_rx is the LTE-M PDSCH hop-combining receiver of a Cat-M1 modem. It takes resource elements from
the FFT, estimates the channel of every frequency hop from the cell reference signals, keeps the hops
phase-aligned with one drift loop, combines the repetitions of a transport block by maximum-ratio
combining in two lanes, and streams the combined elements to the soft demapper. It is hardened flat on
sky130hd at 80 MHz, with eight `sky130_sram_1kbyte_1rw1r_32x256_8` macros in place of the withdrawn
512x32 macro, on an L-shaped outline whose north-east quarter holds the modem's FFT.

![Placed pdsch_rx](doc/placed.png)

The picture is the placed design at commit d2f55bc (run r03): the four estimate macros in the west
arm, the four accumulator macros along the south edge, and the notch.

## Targets and results

The design is **not signed off**. The flow ends at detailed placement; clock trees, routing and the
whole sign-off run are not done yet.

| Target | Limit | Result | Run and commit |
|---|---|---|---|
| clk_core setup, ss_100C_1v60, 5% OCV | slack >= 0 at 12.5 ns | +0.252 ns, placed, ideal clocks | r03, commit d2f55bc |
| clk_fft setup | slack >= 0 at 16.276 ns | +6.238 ns, placed, ideal clocks | r03, commit d2f55bc |
| Latency, FIFO read to accumulator write | at most 12 cycles | 12 (`FIGURE latency_cycles`) | bench workload run, commit f9be5cb |
| Cycles per subframe at two lanes | at most 560 | 518 (`FIGURE subframe_cycles`) | bench workload run, commit f9be5cb |
| Withdrawn 512x32 macro | no instance | none | floorplan check, commit d2f55bc |
| Utilization of the free L area | 45% | 44.9% sizing basis, 55.5% placed | floorplan check, commit d2f55bc |
| Synthesized cells | at most 114,000 | 39,311 (planned about 38,000) | r01, commit d2f55bc |
| Macro area | 1,525,000 to 1,526,500 um2 | 1,525,700 um2 by the LEF (8 x 479.78 x 397.5), not yet measured by sign-off | not run |
| Hold, both corners | slack >= 0 | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas, routing | clean | not run | |

## What is closed and what is open

Closed: the specification and interface in [doc/](doc/), the bit-exact reference model and its
vectors, the full RTL at full size, the self-checking testbench (eight runs, all passing on the RTL
under the simulator and Verilator), coverage and mutants at their bars, the constraints for both
modes, the floorplan, power grid, scan insertion and placement on the designed outline, the
equivalence of the placed netlist with the RTL, the four-state reset check, and the early sign-off
run on the placed layout.

Open: the clock trees, routing, GDS and hand-off views, the whole sign-off run, the scan chain balance
(listed in `signoff/pending`, because no split of eight single-clock chains comes within 10% at this
design's flop counts), and the cell-specific pilot reference sequence, which the specification
requires and the design does not build yet.

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst) and the sign-off command
`signoff`, which is the project's sign-off. Make `build/` a link to a folder under `/var/cache` first.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the flow to detailed placement with the floorplan and scan check, the equivalence of the placed netlist, the four-state reset check and the early sign-off run |
| `make model` | Regenerates the testbench vectors in `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, power grid, scan insertion and placement |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make reset-x` | Four-state simulation: no control output is unknown after reset |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

Run records are in [runs/](runs/runs.rst).
