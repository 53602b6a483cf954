==========================
pdsch_rx integration notes
==========================

pdsch_rx is a hard block on sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside. You place it as one macro,
connect its supplies on met5, time it with its Liberty models or flat with its
netlist and parasitics, and place the modem's FFT and sample buffer in the
notch of its L-shaped outline. The functions behind the ports are given in
the pdsch_rx interface document, and the design in the pdsch_rx block
specification. The figures here come from the released layout, and the run
that measured each is named. ``make views`` writes every view from the final
database into ``build/views``.

==========================  ===============================================================
View                        Content
==========================  ===============================================================
pdsch_rx.gds                Layout, with the kit's cells and the SRAM macros merged in
pdsch_rx.lef                Abstract: size, pins, and obstructions over the L on every layer
pdsch_rx.v                  Final netlist, with the physical-only cells (taps, fill, diodes)
pdsch_rx_pg.v               Final netlist with the supply pins of every cell
pdsch_rx_sim.v              Final netlist without the physical-only cells, for simulation
pdsch_rx_CORNER.spef        Parasitics at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80,
                            extracted with the kit's max, min and nominal rules
pdsch_rx_CORNER.lib         Timing model at each of the three corners
pdsch_rx_func.sdc           Constraints of the functional mode, every number resolved
pdsch_rx_shift.sdc          Constraints of the scan shift mode, every number resolved
pdsch_rx_scan_chains.txt    Order of the scan chains: chain, position from scan_in, flip-flop
==========================  ===============================================================

Release 3.1 is release 3.0's layout with the FFT reset's flush mended by an ECO
of six cells. The outline, the signal pins, their order and the supply pins
are release 2.1's, which are release 1.1's (sign-off's frozen check against
release 2.1's final DEF, rebuilt from its commit). The function is release
2.1's at every port but after an FFT reset that met the sequencer in a state
that lost it (the pdsch_rx block specification, FFT reset). One chain has one
flop more, the ECO's nets and a few repaired cells are new, and so are the
GDS, the parasitics and the timing models, so take every view of this release
together. The read-back compares the LEF with the final DEF (run r41).

Outline and placement
=====================

The die is 2,311.04 by 1,768.00 um. The block is an L, the bounding box less
its north-east quarter. That quarter, the notch, runs from (1,155.52, 884.00)
to the north-east corner. The views assume that you place the block
unrotated (N), so the notch lies at the north-east.

The block holds no rows, cells, wires or power straps in the notch. The
obstructions of the LEF cover the two arms of the L and leave the notch free
on every layer, so you can place the FFT and the sample buffer there and
route over the notch freely. The block places no cell within 1.38 um of the
notch's west face. The LEF's SIZE is the bounding box, so your placer must
allow the FFT's macro inside that box. The block has no halo of its own
beyond its outline, and no signal of the chip may cross the L on met1 to met5.

Pins
====

Every signal pin sits on the outline. The FFT stream is on the notch's
south-facing edge in the FFT's order, so that its wires to the FFT are short
and do not cross.

==================  ======  =========================================================  =========================
Edge                Layer   Pins, in order                                             Position
==================  ======  =========================================================  =========================
Notch, south face   met2    clk_fft, rst_fft_n, fft_valid, fft_ready, fft_cfg,         y = 884.00 um, x = 1,165.41
                            fft_data[0] to fft_data[159], west to east                 to 2,301.15 um, 6.9 um apart
South               met2    dm_valid, dm_ready, dm_last, dm_data (order free)          y = 0, x = 1,125.39 to
                                                                                       1,186.57 um, 0.92 um apart
West                met3    clk_core, rst_core_n, test_mode, scan_en, scan_in[7:0],    x = 0, y = 559.30 to
                            scan_out[7:0] (order free)                                 749.02 um
==================  ======  =========================================================  =========================

Each signal pin is 0.28 by 2.0 um (met2) or 2.0 by 0.30 um (met3) at the
edge. ``make views-check`` compares every pin of the LEF with the final DEF
(run r38).

Power
=====

The block has one supply, VDD at 1.8 V with VSS. met5 is the top metal of the
kit, so no wire of yours can cross the block to reach its grid from above.
Every met5 strap of the block (1.6 um wide, 27.2 um apart on each net)
therefore runs out to the outline at both ends, and the block's supply pins
are these ends, 5 um of strap each. You must connect VDD and VSS to these pins
on met5. The block has no other supply pin.

==========================  =================================  ========  ========
Edge                        Pin centres                        VDD pins  VSS pins
==========================  =================================  ========  ========
West                        x = 2.5 um, y = 19.04 to 1,759.84  64        65
East face of the south arm  x = 2,308.54 um, y = 19.04 to      32        32
                            875.84
Notch, west face            x = 1,153.02 um, y = 889.44 to     32        33
                            1,759.84
==========================  =================================  ========  ========

The static IR drop inside the block, fed at these pins only, is at most
3.07 mV (0.17%) on either rail at 62.20 mW, against 3% (run r38). The met4
straps inside stand 54.28 um apart since release 2.0 (27.14 um before). Every
wire segment and via of the grid carries at most 58% of the DC average rating
of its layer in the kit's technology LEF, taken as given at a junction
temperature of 90 C: the worst is the single via4 cut where a met5 strap
drops onto an accumulator macro's met4 ring next to the east feed points
(1.455 mA against 2.49 mA; run r38, ``make check-grid-current``). The feed points of that analysis are
listed in the sign-off configuration (``signoff/pdsch_rx.toml``, section
power). The drop of your own grid up to these pins adds to the block's, so the
two together must stay within your chip's budget. The power, the drop and the
currents are estimates, because the SRAM has a typical view only and each
macro is taken at 3 mW.

Clocks
======

=========  =========  ======================  ==========================
Clock      Port       Frequency               Setup uncertainty assumed
=========  =========  ======================  ==========================
clk_core   clk_core   80 MHz (12.5 ns)        0.4 ns
clk_fft    clk_fft    61.44 MHz (16.276 ns)   0.5 ns
=========  =========  ======================  ==========================

The two clocks are asynchronous to each other. Each port drives one balanced
tree. Inside the block, clock gates (90, sky130_fd_sc_hd__sdlclkp) open the
clock of each group of registers only when it loads, and each port of each
SRAM macro has its own gate beside its clock pin, opened when the port is
selected. In shift mode scan_en opens every gate, and both clocks run at
20 MHz. The table below gives the insertion delay from each clock port to the
registers, with the chip's clock driven by a sky130_fd_sc_hd__buf_4.

========  ============  ===============================  ===================  ===================  ===================
Clock     Corner        Registers, min / mean / max      Mean in release 2.1  Mean in release 1.1  SRAM clock pins
========  ============  ===============================  ===================  ===================  ===================
clk_core  ss_100C_1v60  4.085 / 4.171 / 4.291 ns         4.255 ns             4.174 ns             4.025 to 4.263 ns
clk_core  ff_n40C_1v95  1.571 / 1.622 / 1.685 ns         1.683 ns             1.653 ns             1.550 to 1.654 ns
clk_fft   ss_100C_1v60  2.137 / 2.229 / 2.335 ns         2.171 ns             2.190 ns             none
clk_fft   ff_n40C_1v95  0.831 / 0.871 / 0.910 ns         0.851 ns             0.857 ns             none
========  ============  ===============================  ===================  ===================  ===================

These are the block's own clock check on the routed layout (run r38); it
leaves the 48 spare flip-flops out, which start and end no path. The
registers of clk_core lie within 0.207 ns of each other at ss and 0.114 ns at
ff, and those of clk_fft within 0.198 ns and 0.080 ns. Each mean lies within
0.07 ns of release 1.1's (clk_fft +0.039 ns at ss, the largest), so a chip
whose tree was balanced to release 1.1's, 2.0's or 2.1's insertion keeps its
port budgets; if you balance to the block's clock pin anew, take these
figures.

Every clock trunk routes at twice the kit's spacing at the kit's width on
met1 to met4 (rule ``clock_trunk`` in the DEF: 0.28 um on met1 and met2, 0.6
um on met3 and met4), from the tree's build on. A trunk is a clock net driven
by a clock port, a tree buffer or inverter, or a clock gate that itself
drives a tree buffer, inverter or clock gate; the nets to registers and
macros keep the default rule. All 415 trunks carry the rule, the roots among
them. The routed ECO made 15 changes of size to cells of the trees (13 on clk_core,
2 on clk_fft) to even them out on extracted wires, and added and sized cells at
clk_core's root to bring its insertion to release 1.1's. Sign-off has no crosstalk check, so if your flow analyses noise,
include the block's clock trunks.

The port budgets below count from the mean arrival of the clock at the
block's registers, not from the clock port. The register outside the block
that exchanges data with it must see its clock edge at that mean arrival. When
you build the chip's tree, take the block's clock pin as a sink with the
insertion delay above, so that the outside registers and the block's
registers are balanced.

Port budgets
============

Hold uncertainty is 50 ps at every corner. Inputs are taken as driven by a
sky130_fd_sc_hd__buf_4, and the budgets hold on that assumption.

====================================  ========  ======================  ============  =====
Ports                                 Clock     External delay          Load          Mode
====================================  ========  ======================  ============  =====
fft_valid, fft_cfg, fft_data (in)     clk_fft   5.7 ns max, 0 min       driver buf_4  func
fft_ready (out)                       clk_fft   5.7 ns max, 0 min       10 fF         func
dm_ready (in)                         clk_core  6.25 ns max, 0 min      driver buf_4  func
dm_valid, dm_last, dm_data (out)      clk_core  6.25 ns max, 0 min      20 fF         func
rst_core_n, rst_fft_n (in)            none      wire within one period  driver buf_4  func
scan_in (in), scan_out (out)          none      wire within 12.5 ns     10 fF (out)   func
Every port                            its own   10 ns max, 0 min        as above      shift
====================================  ========  ======================  ============  =====

The resets assert asynchronously and are released through synchronizers
inside the block, so they need no timing to a clock in the functional mode.
test_mode and scan_en are static in each mode.

The Liberty models are written at each corner from the extracted parasitics
of that corner, with the constraints less their driving cells and less the
design's on-chip variation. Their arcs are therefore nominal, apart from the
SRAM's derate, and start at the block's pins with an ideal ramp. You must
derate the models as you derate your own cells, and time your drivers of the
block's inputs against the models' pin capacitances. Note that a derate of a
whole arc is smaller than the 5% on each of the block's own clock and data
paths with which the block was signed off. On the input ports the block's
own variation adds up to 0.41 ns (dm_ready) to the setup at ss and up to
0.20 ns on fft_data (run r12), so leave that margin at the ports or time
the block flat with its netlist and SPEF. ``make views-check`` times each port path of each
model against the flat netlist at the same corner, both without on-chip
variation, and every arc agrees within 10 ps (6.6 ps at most, run r38). The reset and scan
ports are bound by path delays, which a model arc cannot carry, and are not
in the models' comparison. The hand-off SDCs carry those bounds.

Resets
======

Each reset may be applied alone, at any time, with the other clock running.
The pdsch_rx interface document (Resets) gives the details.

===================  ==================================================  ==================================================
Reset                During the reset                                    After the reset
===================  ==================================================  ==================================================
rst_core_n alone     All core state is cleared. fft_ready is low from    fft_ready rises three clk_fft cycles after the
                     the moment the reset asserts, and dm_valid is low.  reset ends. Element beats are discarded until a
                     A streaming subframe stops without dm_last.         configuration beat starts a block.
rst_fft_n alone      The FFT side of the element FIFO is cleared and     fft_ready rises three clk_fft cycles after the
                     fft_ready is low. The core ends the block as a      reset ends. Element beats are discarded until a
                     configuration beat would and pads a started final   configuration beat. Tracks and drift state are
                     repetition to 504 beats with dm_last.               kept.
Both                 As rst_core_n alone.                                As rst_core_n alone.
===================  ==================================================  ==================================================

fft_ready falls asynchronously to clk_fft when rst_core_n asserts. Treat the
beat offered then as lost, and sample fft_ready so that a metastable value in
that cycle does no harm, or reset the FFT with rst_core_n.

A transfer offered in the first cycle after a reset waits until fft_ready
rises. The demapper must be reset with clk_core, because a subframe cut by a
core reset never gets its dm_last.

Scan
====

Full scan uses mux-D flops in eight chains, stitched by location. No chain
crosses a clock domain, so no lockup latch is needed. Release 3.0 was placed
anew, so the lengths and the order of every chain differ from release 2.1's.
Release 3.1 adds one flop to chain 3, ahead of u_seq.config_waiting.
``make views`` writes the order of every chain
(``pdsch_rx_scan_chains.txt``: chain, position from scan_in, flip-flop).
Regenerate your patterns from it.

=======  ===============  =================  ========
Chain    Ports            Clock              Flops
=======  ===============  =================  ========
0 to 5   scan_in[0..5],   clk_core           1,260 to 1,262
         scan_out[0..5]
6 and 7  scan_in[6..7],   clk_fft            654 and 653
         scan_out[6..7]
=======  ===============  =================  ========

For shift, drive test_mode and scan_en high and hold both resets inactive.
With test_mode high every reset comes straight from its port, and scan_en
opens every clock gate. Both clocks shift at 20 MHz. In the functional mode
keep test_mode and scan_en low. The longest chain sets the shift time, and a
flush of every chain through the routed netlist passes (run r41).

Spare cells
===========

Clusters of spare cells stand on a grid over the logic area, for a later fix
in metal alone. Each cluster holds two nand2_1, two nor2_1, two inv_2, one
mux2_1 and two non-scan dfxtp_1, with every input tied low by the cluster's
own conb_1 (LO pin). The spares are placed with the design on release 1.1's
grid of 24 clusters and held where they were legalised. Each spare flip-flop
hangs on the free clk_core tree, which gives it a leaf as it does any flop, so
a fix can use it without touching the tree; its clock arrives up to about
0.06 ns after the last working register's (run r20). The other spares are
kept from optimisation. ``signoff/spare_cells.txt`` lists
every spare by name, cell and place, and the block's check of cells that
drive nothing exempts exactly those.

SRAM timing view
================

The SRAM macro has a typical timing view only. The block's constraints
derate it by 10% (0.90 early, 1.10 late), and the models and the hand-off
SDC carry that derate. Every figure that rests on the macro's timing, power
or current is an estimate. These are the setup and hold slacks of paths to
and from the macros, the power and the IR drop.

Memory map
==========

The 512x32 macro of the earlier plan is withdrawn. Each lane holds four
256x32 macros, two for the estimates, split by hop pair, and two for the
accumulators, split by symbol half.

==========================  ===============  ======================================  ============  =========
Instance                    Contents         Address                                 Port 0 (RW)   Port 1 (R)
==========================  ===============  ======================================  ============  =========
g_lane[L].u_lane.u_est_lo   Hops 0 and 1     {hop[0], subcarrier[6:0]}, 144 words    Track update  Lane read
g_lane[L].u_lane.u_est_hi   Hops 2 and 3     {hop[0], subcarrier[6:0]}, 144 words    Track update  Lane read
g_lane[L].u_lane.u_acc_lo   Symbols 0 to 6   (symbol mod 7) x 36 + subcarrier div 2  Lane write    Lane read
g_lane[L].u_lane.u_acc_hi   Symbols 7 to 13  (symbol mod 7) x 36 + subcarrier div 2  Lane write    Lane read
==========================  ===============  ======================================  ============  =========

L is the lane, 0 or 1, and each instance holds its macro as ``u_macro``. The
estimate word holds antenna 0 I and Q in bits 7:0 and 15:8 and antenna 1 I
and Q in bits 23:16 and 31:24. The accumulator word has the demapper's
element format (I in 11:0, Q in 23:12, weight in 31:24).

Latency and throughput
======================

=====================================================  =====  =====  ===
Figure                                                 Limit  Value  Run
=====================================================  =====  =====  ===
Latency from FIFO read to accumulator write (cycles)   12     12     r38
Cycles per subframe at two lanes                       560    518    r38
=====================================================  =====  =====  ===

Both come from the testbench's sustained workload run, measured at the ports
and the macro pins, on the RTL and on the final netlist. The demapper's read
schedule may rely on the latency of 12 cycles.
