==================
pdsch_rx interface
==================

The block receives resource elements from the FFT on a valid/ready stream in
the clk_fft domain and sends combined elements to the soft demapper on a
valid/ready stream in the clk_core domain. Everything else at its edge is
clocks, resets and scan. This document gives what you see at the ports, so
that the block can be verified from them. The processing behind the ports is
given in the pdsch_rx block specification.

Ports
=====

==========  ===  =====  ================  ===========  ==========================================
Port        Dir  Width  Clock             Edge         Description
==========  ===  =====  ================  ===========  ==========================================
clk_fft     in   1                        Notch south  FFT clock, 61.44 MHz
rst_fft_n   in   1      async             Notch south  Reset of the clk_fft domain, active low
fft_valid   in   1      clk_fft           Notch south  Beat valid
fft_ready   out  1      clk_fft           Notch south  Beat accepted when valid and ready are high
fft_cfg     in   1      clk_fft           Notch south  The beat is a configuration beat
fft_data    in   160    clk_fft           Notch south  Four subcarriers, two antennas, 10-bit I/Q
dm_valid    out  1      clk_core          South        Combined beat valid
dm_ready    in   1      clk_core          South        Demapper accepts the beat
dm_last     out  1      clk_core          South        Last beat of a streamed subframe
dm_data     out  64     clk_core          South        Two combined elements
clk_core    in   1                        West         Core clock, 80 MHz
rst_core_n  in   1      async             West         Reset of the clk_core domain, active low
test_mode   in   1      static            West         Test mode, resets taken from the ports
scan_en     in   1      static in a mode  West         Scan shift enable, opens every clock gate
scan_in     in   8      shift clock       West         Scan chain inputs
scan_out    out  8      shift clock       West         Scan chain outputs
==========  ===  =====  ================  ===========  ==========================================

The FFT pins sit on the notch's south-facing edge in this order from west to
east, which the FFT is built against: clk_fft, rst_fft_n, fft_valid,
fft_ready, fft_cfg, then fft_data[0] to fft_data[159]. On the south and west
edges the order within the edge is free.

The FFT stream has 5.7 ns of external delay in both directions (35% of the
clk_fft period), and the demapper port has 6.25 ns (50% of the clk_core
period). In shift mode every port has 10 ns. Inputs are taken as driven by a
sky130_fd_sc_hd__buf_4, and outputs see 10 fF, or 20 fF on the demapper port.

Formats
=======

Element beat
------------

A beat with fft_cfg low carries four subcarriers of one symbol. Beat b of a
subframe (0 to 251) holds symbol b div 18 and subcarriers 4 (b mod 18) + j for
j = 0 to 3. All values are two's complement.

==================  ==========================
fft_data bits       Content
==================  ==========================
[40j+9 : 40j]       Subcarrier j, antenna 0, I
[40j+19 : 40j+10]   Subcarrier j, antenna 0, Q
[40j+29 : 40j+20]   Subcarrier j, antenna 1, I
[40j+39 : 40j+30]   Subcarrier j, antenna 1, Q
==================  ==========================

Configuration beat
------------------

A beat with fft_cfg high is a configuration beat. The FFT must send one at the
start of every block, because the stream has no other subframe marker and the
core finds subframes by counting 252 beats.

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
0        hops_four    0 for two narrowbands, 1 for four
1        new_channel  Clear tracks and drift state, and drop an update still
                      being computed, before this block
3:2      first_hop    Hop of the first subframe, taken mod N
14:4     repetitions  R - 1, so R is 1 to 2048
17:15    pilot_shift  0 to 5, and 6 or 7 are taken mod 6
21:18    kp_shift     Shift of the phase error into the hop's offset
25:22    ki_shift     Shift of the phase error into the frequency word
33:26    gap          Idle subframe slots between the previous block and this one
42:34    cell_id      Physical cell identity N_ID, 0 to 503
46:43    first_sub    Subframe number of the first repetition, 0 to 9. Values
                      10 to 15 are taken minus 10
49:47    bandwidth    Downlink bandwidth: 0 to 5 for 6, 15, 25, 50, 75 and 100
                      resource blocks. Codes 6 and 7 are taken as 5
53:50    narrowband0  Narrowband index of hop 0
57:54    narrowband1  Narrowband index of hop 1
61:58    narrowband2  Narrowband index of hop 2
65:62    narrowband3  Narrowband index of hop 3
159:66   reserved     Ignored. Send zero
=======  ===========  ========================================================

The pilot shift of a real cell is N_ID mod 6. The block generates the pilot
reference values from cell_id, first_sub, bandwidth and the narrowbands, as
the block specification gives under Pilot reference. The narrowband index must
be below the bandwidth's narrowband count (1, 2, 4, 8, 12 or 16). A larger
index still gives a defined sequence, but not one that a cell sends.

The recommended gains are kp_shift = 0 and ki_shift = 13.

Output beat
-----------

Only the final repetition of a block is streamed, as 504 beats. Output beat n
(0 to 503) holds symbol n div 36 and the subcarriers 2 (n mod 36) and
2 (n mod 36) + 1. dm_last is high on beat 503 only.

===========  ==========================================
dm_data      Content
===========  ==========================================
[11:0]       Lane 0 (even subcarrier), I
[23:12]      Lane 0, Q
[31:24]      Lane 0, weight (unsigned)
[43:32]      Lane 1 (odd subcarrier), I
[55:44]      Lane 1, Q
[63:56]      Lane 1, weight (unsigned)
===========  ==========================================

Handshakes
==========

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both high.

* fft_ready does not depend on fft_valid. You may raise and drop fft_valid
  freely between transfers.
* Once dm_valid is high, dm_valid, dm_last and dm_data hold until the beat is
  taken, and only a core reset drops them. dm_data and dm_last are meaningful
  only while dm_valid is high. You may change dm_ready in any cycle.
* No port accepts a transfer while the logic behind it is in reset.

With fft_valid always high and dm_ready always high, the block takes one beat
every two clk_core cycles, and a subframe takes at most 560 clk_core cycles,
final repetitions included, as long as consecutive subframes are on different
hops.

Registers and state
===================

The configuration fields are held as registers. A configuration beat is
decoded when it reaches the head of the FIFO, and its fields apply from the
block that it starts. A block in progress is ended, never changed midway.
new_channel and gap act once, at the block start. Until the first
configuration beat after a core reset there is no configuration, and element
beats are accepted and discarded.

The state below is not readable, but it decides what the ports show.

=================  ======================  =====================================
State              Size                    Cleared by
=================  ======================  =====================================
Track of each hop  72 x 2 x 8-bit I and Q  new_channel, change of hop count,
                   and a count of 0 to 3   core reset
Hop offsets        4 x 24 bits             new_channel, change of hop count,
                                           core reset
Corrections        Up to two pending       new_channel, change of hop count,
                                           core reset
theta and F        2 x 24 bits             new_channel, core reset
Accumulators       1,008 elements          Never. The first contributing
                                           subframe of a block writes over them
=================  ======================  =====================================

Block rules
===========

* A configuration beat starts a block of R subframes. Without a running block
  (after a reset, or after a block's R subframes) element beats are accepted
  and discarded.
* Repetition r is on hop (first_hop + r) mod N, and hop h uses narrowband h.
* A hop whose track is clear trains it and adds nothing. A block in which no
  subframe contributes streams zero-weight elements in its final repetition.
* A configuration beat inside a block ends that block. In a final repetition
  whose subframe has begun, the rest of that subframe is padded with zero
  elements (I, Q and weight 0), so every streamed subframe has 504 beats and
  ends with dm_last. A final repetition that has not begun is not streamed.

The rules for the hop at each block, the phase over idle slots, the FFT reset
flush, the order of track updates and new_channel are given once, in the block
specification under Rules of the design.

Resets
======

Each reset may be applied alone, at any time, with the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - First cycle after, and on
   * - rst_core_n
     - All core state is cleared, including the tracks, the drift state and
       the configuration. elem_fifo is emptied on both sides and out_stream
       is emptied. dm_valid is low and dm_ready is ignored. A subframe that
       was streaming stops without dm_last. fft_ready falls asynchronously to
       clk_fft when rst_core_n asserts. Treat the beat offered then as lost,
       and sample fft_ready so that a metastable value in that cycle does no
       harm, or reset the FFT with rst_core_n.
     - dm_valid is low. fft_ready is low at the first three clk_fft rising
       edges after the reset ends and high from the fourth, where a beat
       offered since the first cycle is taken. Element beats are then
       accepted and discarded until a configuration beat.
   * - rst_fft_n
     - The clk_fft side of elem_fifo is cleared and fft_ready is low. The core
       sees the flush from the second clk_core edge after the reset asserts.
       The flush empties the FIFO's read side, so beats accepted but not yet
       read are lost, and it ends the block as a configuration beat would,
       padding a started final repetition from its first unread beat.
       Tracks, drift state and configuration are kept. The demapper port
       keeps working.
     - fft_ready returns as after a core reset. The flush ends on the fourth
       clk_core edge after the reset ends, before any new write pointer
       reaches the core, so no beat accepted after the reset is lost. Element
       beats are discarded until a configuration beat.

When both resets are applied, the outcome is that of a core reset. The
testbench applies each reset alone in mid-traffic (beat 130 of subframe 3,
counted from 0 since the last configuration beat) and offers a transfer in the
first cycle after each reset ends.

FFT reset next to a beat
------------------------

Whether an accepted beat survives an FFT reset depends on when rst_fft_n falls
relative to the beat's read. Count the clk_core rising edges from the clk_fft
edge that accepts the beat. With elem_fifo otherwise empty and the core
waiting, a later beat of a subframe is read at edge 4. The first beat of a
subframe is read at edge 7, because the subframe passes its start checks at
edge 4 and then takes two cycles to prepare the phase. A subframe starts, and
takes its slot, only when its first beat is read.

=======================  ==============================  ==============================
rst_fft_n falls          Later beat of a subframe        First beat of a subframe
=======================  ==============================  ==============================
Before edge 2            Lost. A final repetition is     Lost. The subframe does not
                         padded from this beat           start and takes no slot
Between edges 2 and 5    Read, and streamed in a final   Lost. The subframe does not
                         repetition                      start and takes no slot
After edge 5             Read, and streamed in a final   Read. The subframe starts
                         repetition
=======================  ==============================  ==============================

These edges hold when the first flop of the write pointer synchronizer takes
the new pointer at edge 1, as it does in RTL simulation. In silicon it can
resolve one edge later, which moves every boundary one edge later. A beat that
waits behind other beats, for output credits or for a track update is read
later, so it stays exposed for longer.

If rst_fft_n falls after a subframe's first beat or a configuration beat is
accepted and before eight more beats are accepted, you cannot tell whether it
was read, so set new_channel in the next configuration beat.

The testbench run reset_fft_edges holds the FFT until the beats before the
chosen beat have been read, either until their output beats have been
received or for 2,000 idle clk_core cycles. It then asserts rst_fft_n 3.1 ns
after the accepting clk_fft edge (before edge 2) or 3 ns after edge 3 (between
edges 2 and 5), so a boundary one edge later would not change the outcome.
The run loses the last beat of a final repetition, keeps beat 100 of another,
and loses the first beat of a third. It then cuts the first beat of a final
repetition after its start checks, and runs a block whose output depends on
the slot count.

The run reset_fft_states, which follows reset_fft_edges in the same bench
entry, applies rst_fft_n where the core has already read a configuration
beat. It asserts the reset for two clk_fft cycles while the pads of a final
repetition stream, 48 pads after a configuration beat cut it, and for two
clk_fft cycles between edges 2 and 3 after a configuration beat is accepted.
It also asserts it for 2 to 4 ns between edges 2 and 3 after the first beat of
a subframe is accepted, so the beat is lost before the subframe starts. In
each case the block that the core has taken is ended, and the FFT's later
beats are discarded until the next configuration beat. Each reset keeps 2 ns
from the edges that bound its window, and its edges keep 1 ns from any clock
edge.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - One SRAM word read on port 1 and written on port 0 in one cycle
     - Never happens. The macro model leaves the outcome undefined, so the
       design avoids it. A lane reads only the estimates of its subframe's
       hop, and no update of that hop is pending while the subframe runs. An
       accumulator word is written four edges after its read, and its next
       read comes a subframe later. The first pairs of a subframe use u_acc_lo
       while the last pairs of the previous one use u_acc_hi. The testbench
       asserts this on every macro in every run.
   * - Track write and lane read in one cycle, different hops
     - The order is free, since the addresses differ. A subframe reads its
       hop's track as the last completed update of that hop left it.
   * - Track update on port 0
     - The old word of a subcarrier is read before its new word is written.
       Both lanes' copies are written in the same cycle with the same word.
   * - Configuration beat inside a block
     - Ends the block at once. The aborted subframe updates no track and
       counts as a slot. The new block's first subframe waits for pending
       updates as the block specification states.
   * - Configuration beat inside a final repetition
     - Padding to 504 beats with dm_last, then the new block.
   * - Demapper backpressure
     - Delays the FIFO read through out_stream's 16 credits, and fft_ready
       falls once elem_fifo is full. Reads of repetitions other than the
       final one take no credits and never wait for the demapper. The
       12-cycle path never waits, and no beat is lost or repeated.
   * - Correction and symbol advance on the phase
     - Corrections and the gap advance are applied at block and subframe
       start, before the first element pair, never in the same cycle as the
       step to the next symbol's phase.

Latency at the macros
=====================

The FIFO read is internal, so you measure the latency at the macros. Row 1,
the FIFO read cycle, starts at edge 0. The estimate macro of the lane captures
the port-1 address of the first pair at edge 2 and of the second pair at
edge 3, and the accumulator macro captures the port-0 write of each pair 9
edges after its estimate read. Every element pair, including those of training
subframes and pads, makes exactly one port-1 read of one estimate macro, then
one port-1 read and one port-0 write of one accumulator macro, in that order.
For every element pair::

    latency_cycles = write_edge - estimate_read_edge + 2 + pair
    pair = (subcarrier >> 1) & 1

This gives 11 for the first pair of a beat and 12 for the second, against a
limit of 12. The RTL asserts the fixed offset between the FIFO read and the
estimate address. A model of the macro may publish each port access to the
testbench for this measurement.

The workload run (FFT always valid, demapper always ready, four hops) prints
two figures, which sign-off reads as bench_subframe_cycles and
bench_latency_cycles:

========================  ====================================================  =====
Line                      Meaning                                               Limit
========================  ====================================================  =====
FIGURE subframe_cycles N  Longest subframe in clk_core cycles, between the      560
                          first estimate reads of consecutive subframes, final
                          repetitions included
FIGURE latency_cycles N   Longest latency over every element pair               12
========================  ====================================================  =====

The workload run gives 518 and 12. The records of runs r04, r06 and r13 hold
these figures and sign-off's judgement of them.

Test and scan
=============

In func mode test_mode and scan_en are low. In shift mode both are high, the
resets are held inactive, and both clocks run at 20 MHz. With test_mode high
every reset comes straight from its port, bypassing the reset synchronizers.
scan_en opens every clock gate. There are eight chains, scan_in[i] to
scan_out[i]. Chains 0 to 5 run on clk_core and chains 6 and 7 on clk_fft,
which is the split between the clocks with the shortest longest chain. No
chain crosses a clock domain, and the chains of one clock are within 10% of
each other in length.
