============================
pdsch_rx block specification
============================

The pdsch_rx block is the LTE-M PDSCH hop-combining receiver of the Cat-M1
modem. It takes resource elements from the FFT, estimates the channel of every
hop from the cell reference signals, aligns the hops to one phase, combines the
repetitions of a transport block by maximum-ratio combining over two antennas,
and streams the combined elements to the soft demapper. The block runs at
80 MHz on sky130hd and is hardened flat as one level. It contains eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The plan estimated about 38,000
placed instances. Synthesis gives 42,576 cells, and the routed layout holds
62,381 cells once scan, the clock trees, repair buffers and antenna diodes are
in (run r13). The chip carries one such receiver.

The SRAM release withdrew the 512x32 macro that the earlier plan was built on.
No instance of it is left, and the build removes its views from the run-time
copy of the kit. What you see at the ports is given in the pdsch_rx interface
document.

Operation
=========

A block carries the repetitions of one transport block. A configuration beat
starts it and gives the number of hops N (2 or 4), the repetition count R, the
first hop, the pilot shift, the loop gains, and the cell identity, subframe
number and narrowbands from which the block generates the pilot reference
values. R subframes follow, each of
252 element beats (14 symbols of 72 subcarriers, four subcarriers a beat).
Repetition r is received on hop (first_hop + r) mod N, and hop h has its own
narrowband, estimate track and phase offset. For every subframe:

#. elem_seq reads one beat from elem_fifo every second cycle and hands two
   elements a cycle to the lanes. Element k of a symbol goes to lane k mod 2.
#. Each lane reads the hop's estimate, combines the two antennas, rotates the
   result by the phase of its symbol and adds it into its accumulators.
#. pilot_ref generates the cell's reference value of every pilot, and
   pilot_ls divides each pilot by its reference and sums them. When all 252
   beats have arrived, freq_interp,
   est_track and drift_est update the hop's track and compute a drift
   correction while the next subframe is combined.
#. In the final repetition the sums also go to out_stream, which sends 504
   beats to the demapper and marks the last one with dm_last.

A hop whose track is still clear trains it and adds nothing. The first
contributing subframe of a block writes its sums without reading the
accumulators, which clears the previous block. A block in which no subframe
contributes streams zero-weight elements in its final repetition. All 1,008
elements of every subframe pass the lanes, pilots included, so the cycle count
does not depend on the pilot pattern.

===========  ======  ========================================================
Unit         Domain  Function
===========  ======  ========================================================
elem_fifo    both    Asynchronous FIFO of 8 beats of 161 bits
cfg_decode   core    Configuration decode, applied at the block start
elem_seq     core    Subframe, symbol and repetition counters, hop index,
                     gearbox from four elements a beat to two a cycle, credits
pilot_ref    core    Cell-specific reference values of the pilots
pilot_ls     core    Least-squares sums at the pilot positions
freq_interp  core    Interpolation of the pilot estimates over 72 subcarriers
est_track    core    Derotation and averaging of each hop's track
drift_est    core    Correlation with the track, CORDIC and loop filter
phase_acc    core    24-bit phase accumulator with per-hop offsets
comb_lane    core    One per lane: estimate read, combining, rotation,
                     accumulation
out_stream   core    Demapper port, 16-beat FIFO that returns credits
===========  ======  ========================================================

The number of lanes is fixed at two, the only count that keeps eight macros
and fills the 64-bit demapper port. Three lanes would need twelve macros, and
their final repetition would take at least 504 cycles on that port against a
budget of 1,008/3 + 56 = 392. One lane would need four accumulator macros.

Signal processing
=================

The reference model (``model/pdsch_model.py``) is bit exact, and the RTL
matches it element by element. Values are two's complement, ``>>`` is an
arithmetic shift to the right (rounding toward minus infinity), and
``sat(x, n)`` clips x to the n-bit signed range.

Pilots and least-squares sums
-----------------------------

Pilots sit in symbols 0, 4, 7 and 11. With v the pilot shift, they occupy the
subcarriers k with k mod 6 = v in symbols 0 and 7, and k mod 6 = (v + 3) mod 6
in symbols 4 and 11. Both sets lie on one grid of 24 points k = g + 3i, with
g = v mod 3 and i from 0 to 23. Every grid point receives two pilots per
antenna in a subframe, from symbols 0 and 7 or from symbols 4 and 11.

Each pilot is divided by its reference value ``(sa + j sb)/sqrt(2)`` (see
Pilot reference), which for these values is a multiplication by
``(sa - j sb)/sqrt(2)``. For each grid point and antenna, pilot_ls adds the
derotated pilot ``(sa I + sb Q, sa Q - sb I)`` of both of its pilots, with
each component limited to 1,023. Only a pilot of -512 in both I and Q can
reach 1,024. The sums fit 12 bits. The estimate of grid point i is
``P[i] = sum >> 2`` (10 bits), the mean of y / (sa + j sb) over the two
pilots.

Pilot reference
---------------

The reference values are those of the cell-specific reference signal of
antenna port 0 with the normal cyclic prefix, in 3GPP TS 36.211 (Physical
channels and modulation), sections 6.10.1 (Cell-specific reference signals)
and 7.2 (Pseudo-random sequence generation). The configuration beat gives the
cell identity N_ID, the subframe number of the block's first repetition and
the narrowband of each hop with the downlink bandwidth.

Repetition r of a block has the subframe number ``sf = (first_subframe + r)
mod 10``, where r counts every subframe slot of the block as the hop index
does. The subframe number is not carried from block to block. Each
configuration beat gives its own first_subframe, which the FFT sets to the
previous block's first_subframe plus the subframes that it sent and the idle
subframes that gap counts, modulo 10. The block does not check it. Symbols 0
to 6 of a subframe lie in slot ``ns = 2 sf`` and symbols 7 to 13 in slot
``ns = 2 sf + 1``, so the pilot symbols 0, 4, 7 and 11 are symbols l = 0, 4,
0 and 4 of their slot.

The Gold sequence is ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2``, with
``x1(n + 31) = (x1(n + 3) + x1(n)) mod 2`` from ``x1(0) = 1`` and
``x1(1..30) = 0``, and ``x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) +
x2(n)) mod 2`` from bit i of c_init in ``x2(i)``. Each pilot symbol starts it
from::

    c_init = 2^10 x (7 (ns + 1) + l + 1) x (2 N_ID + 1) + 2 N_ID + 1

A narrowband is six resource blocks. With ``N_NB = floor(N_RB / 6)`` and
``i0 = floor(N_RB / 2) - 3 N_NB``, narrowband n starts at resource block
``prb0 = 6 n + i0``, plus one when N_RB is odd and ``n >= N_NB / 2``
(TS 36.211, section 6.2.7). The pilots of a symbol in the whole carrier are
numbered from ``110 - N_RB``, so the narrowband's first pilot has the
sequence index ``m0 = 2 prb0 + 110 - N_RB``.

======  =====  ====  ====  ==========================
Code    N_RB   N_NB  i0    One added for
======  =====  ====  ====  ==========================
0       6      1     0
1       15     2     1     n >= 1
2       25     4     0     n >= 2
3       50     8     1
4       75     12    1     n >= 6
5       100    16    2
======  =====  ====  ====  ==========================

Pilot j of a pilot symbol (j = k div 6 for its subcarrier k, 0 to 11) has
the bits ``a = c(2 m0 + 2 j)`` and ``b = c(2 m0 + 2 j + 1)`` of its symbol's
sequence, and ``sa = 1 - 2a`` and ``sb = 1 - 2b``. The pilot positions stay
as above. The pilot shift must be N_ID mod 6 for a real cell, and the block
takes it from its own field.

pilot_ref starts at every subframe start and forms the four sequences in
turn, for symbols 0, 4, 7 and 11. For each it forms c_init over three cycles,
the last of which also jumps x2 past the 1600 discarded steps with a constant
31 x 31 matrix over GF(2). x1 after 1600 steps is a constant. It then steps
both registers 28 bits a cycle and 2 bits a cycle up to bit 2 m0, and keeps
the next 24 bits. A sequence takes at most 36 cycles (m0 = 279). The pilots
of a symbol take the bits of its sequence in order, two at a time. The FIFO
read is never held for a reference.

The first pilots of a subframe arrive a few cycles after its start, long
before the sequence of symbol 0 is ready. pilot_ls therefore keeps the 12
pilots of symbol 0 as received and derotates each of them when its partner in
symbol 7 (the pilot at the same subcarrier) arrives. The pilots of symbols 4,
7 and 11 are derotated as they arrive. The result is the same as derotating
every pilot on arrival, because the limit applies to each derotated pilot
before the two are added. An assertion in pilot_ls checks that every sequence
is ready when it is used. The sums are complete one cycle later than with a
fixed reference, long before the track update reads them.

Interpolation
-------------

freq_interp spreads the 24 grid estimates over the 72 subcarriers, separately
for I and Q and for each antenna. Subcarriers k <= g take P[0], and k >= g + 69
take P[23]. Otherwise, with ``i = (k - g) div 3`` and ``f = (k - g) mod 3``,
the estimate is ``(a * P[i] + b * P[i+1]) >> 8``, where (a, b) is (256, 0),
(171, 85) or (85, 171) for f = 0, 1 or 2.

Derotation and track averaging
------------------------------

Each interpolated estimate is rotated by exp(-j phi_e) with the lane's
rotation formula and table (see Lane datapath), where phi_e is the hop's phase
at the time of the estimate's pilots. Pilots of symbols 0 and 7 lie at the
middles of those symbols, on average 144 element pairs into the subframe, and
those of symbols 4 and 11 at 288 pairs. Grid point i comes from symbols 0
and 7 when i is even and the pilot shift v is below 3, or when i is odd and v
is 3 or more, and from symbols 4 and 11 otherwise. An estimate with the low
neighbour P[i] and fraction f (as above, f = 0 at both clamped ends) takes

* ``phi_e = theta + (144 + 48 x f) x F + offset[h]`` when P[i] comes from
  symbols 0 and 7,
* ``phi_e = theta + (288 - 48 x f) x F + offset[h]`` when it comes from
  symbols 4 and 11,

so phi_e is one of four phases at 144, 192, 240 and 288 pairs, the phase that
the two interpolation weights give (1/3 and 2/3 for the weights 85/256 and
171/256). theta, F and offset[h] are the subframe's, as the data uses them.
The new estimate is ``sat(rotated >> 2, 8)`` for I and Q. Derotation removes
the oscillator's drift, so that tracks taken at different times can be
averaged.

Derotating the interpolated estimate, rather than each pilot sum before
interpolation, leaves a small error. With weights a and b (a + b = 1), pilot
values H1 and H2 at phases p1 and p2, and d = p2 - p1, the estimate
derotated at a x p1 + b x p2 is ``a H1 exp(j b d) + b H2 exp(-j a d)``, where
derotating each sum gives ``a H1 + b H2``. For a channel that is equal at both
grid points the difference is ``-a b d^2 / 2`` to second order, a real factor
that changes the magnitude and not the phase, and the phase error is
``a b (b - a) d^3 / 6``. With a b at most 2/9, a b (b - a) at most 2/27
and d = 144 x F, that is a loss of 0.06% in magnitude and under 0.001
degrees at 40 Hz, and 2.2% and 0.06 degrees at 250 Hz. Where the channel differs between the two grid points the
first-order term ``j a b d (H1 - H2)`` remains, at most 2/9 of d times the
channel's change over three subcarriers. The weights 85/256 and 171/256 stand
for 1/3 and 2/3, which moves phi_e by 0.2 x F, under 0.04 degrees at 250 Hz.

est_track keeps a count c (0 to 3) for each hop. With c = 0 the new estimate
becomes the track. Otherwise each component becomes
``old + ((new - old) >> min(c, 3))``, which weights the new estimate by 1/2,
1/4 and then 1/8 from the fourth subframe on. The result lies between old and
new and needs no saturation. The count then becomes min(c + 1, 3).

Drift estimate
--------------

For c > 0, drift_est correlates the new estimates with the old track words,
which est_track reads on port 0 before it overwrites them. The sums run over
72 subcarriers and both antennas::

    CI = sum(new_I * old_I + new_Q * old_Q)
    CQ = sum(new_Q * old_I - new_I * old_Q)

Both stay within 144 x 2 x 128 x 128 = 4,718,592 and fit 24 bits. The angle of
(CI, CQ) comes from a vectoring CORDIC of 14 steps:

#. Pre-scale by 2^-6 (``x = CI >> 6``, ``y = CQ >> 6``). This keeps x and y
   within 19 bits through the CORDIC gain of 1.647.
#. If x < 0, negate x and y and start z at 32768 (half a turn), else at 0.
#. In step i (0 to 13), if y >= 0 then ``x += y >> i``, ``y -= x >> i`` and
   ``z += A[i]``, else ``x -= y >> i``, ``y += x >> i`` and ``z -= A[i]``.
   Both updates use the values from before the step.
#. z is a 16-bit register in units of 2^-16 turn, read as signed. The phase
   error is ``e = z << 8`` in the 24-bit phase unit.

``A[i] = round(atan(2^-i) / 2 pi x 65536)`` gives 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3 and 1.

Loop update
-----------

A correlation gives a correction only when CI or CQ lies outside -4,096 to
4,095, that is when ``CI >> 12`` or ``CQ >> 12`` is neither 0 nor -1.
Otherwise e is taken as 0, so neither F nor the hop's offset moves. Below that
size the pre-scaled CORDIC inputs lie within -64 to 63, where the truncation
of the pre-scale alone can move the angle by about one degree, and an
all-zero correlation, from a hop that receives no signal, gives no angle at
all. Real correlations are far larger. A track of estimates of magnitude 40
gives about 144 x 40 x 40 = 230,400.

The subframe in slot s gives the correction ``offset[h] += e >> kp_shift`` and
``F += e >> ki_shift``, both modulo 2^24, which is applied at the start of the
subframe in slot s + 2. Slots count started subframes only, so the idle slots
that gap counts do not move a pending correction. The shifts are those of the
block whose subframe gave e, also when the correction is applied in the next
block. The recommended gains are kp_shift = 0 and ki_shift = 13. Every
subframe that has started takes a slot, whether it completes or not.

Phase accumulator
-----------------

phase_acc holds the phase theta, the frequency word F and four offsets, all
24 bits in units of 2^-24 turn. F is in turns per element pair, and at 504
pairs per 1 ms subframe its LSB is about 0.030 Hz. At the start of a subframe:

#. theta advances by 504 x F, with F from before the correction. The first
   subframe after a reset or a new channel takes theta = 0 instead.
#. The correction from two slots before is added to F and to the offset of
   the hop whose subframe gave it.
#. The four estimate phases ``theta + K x F + offset[h]`` for K = 144, 192,
   240 and 288 are formed by shifts and adds, and kept as their top 10 bits,
   which is all that the table reads.

Every element of symbol s (0 to 13) is rotated by the phase at the middle of
its symbol, ``theta + (36 x s + 18) x F + offset[h]``. The symbol phase starts
at theta + 18 x F and advances by 36 x F after the pair at subcarriers 70 and
71, the last of each symbol. Both steps are formed once a subframe, since F
moves only at a subframe's start. The phase advances on the pair in row 2,
which the lanes rotate, and each lane's copy of it is the symbol phase plus
offset[h], taken with that pair. An assertion holds that a lane's copy
changes only with a symbol's first pair. This loop closes in one cycle (a
24-bit add of the held step). Its output register is duplicated, one copy
placed at each lane, so the loop does not drive the fan-out. A configuration
beat also advances theta by gap x 504 x F.

The symbols are taken as evenly spaced, 36 pairs apart. In a 30.72 MHz
sample grid the longer cyclic prefix of symbols 0 and 7 (160 samples against
144) moves a symbol's middle by at most 16 of the 30,720 samples of a
subframe, so the phase differs from the oscillator's by at most 16/30,720 x
504 x F, about 0.26 x F (under 0.05 degrees at 250 Hz). The mean of the data
phases over a subframe stays theta + 252 x F, and tracks taken at different
times are derotated alike, so the drift loop, its gains and the 504 x F
advance are those of release 1.0.

Lane datapath
-------------

Each lane takes one element a cycle. E is the track word (8-bit I and Q per
antenna), Y the received element (10-bit I and Q per antenna) and phi the
symbol phase plus the hop's offset. Sums run over both antennas.

============  ==============================================  ==================
Step          Operation                                       Width
============  ==============================================  ==================
Combining     ``SI = sum(EI*YI + EQ*YQ)``,                    20 bits per
              ``SQ = sum(EI*YQ - EQ*YI)``                     antenna, 21 summed
Weight        ``W = sum(EI*EI + EQ*EQ) >> 9``, at most 128    18 bits, then 8
Scaling       ``SI >> 8`` and ``SQ >> 8``, -1,022 to 1,024    12 bits
Rotation      ``RI = (SI*cos + SQ*sin) >> 8``,                21-bit products,
              ``RQ = (SQ*cos - SI*sin) >> 8``, at most 2,040   12-bit result
Training      R and W are 0 while the hop's track is clear
Accumulation  ``sat(A + R, 12)`` for I and Q,                 13 bits, then 12
              ``min(Aw + W, 255)`` for the weight             and 8
Padding       Pad pairs write and stream zero elements
============  ==============================================  ==================

A is the stored accumulator word, taken as zero for every write of a block up
to and including its first contributing subframe.

The cosine and sine come from the top ten bits of phi (``n = phi[23:14]``). A
quarter-wave table holds ``T[j] = floor(255 sin(pi j / 512) + 0.5)`` for j from
0 to 256. With q = n[9:8] and o = n[7:0], sin(n) is T[o], T[256 - o], -T[o] or
-T[256 - o] for q = 0, 1, 2 or 3, and cos(n) = sin((n + 256) mod 1024). The
values are 9-bit signed, so each rotation scales by 255/256.

Pipeline
========

The latency budget is 12 cycles from the FIFO read to the accumulator write.
Row 1 is the cycle in which the FIFO is read, and the last row is the cycle at
whose end the macro captures the write. A macro captures its address at a
rising edge and drives data after the next falling edge, so every read takes
two rows from its address register. The estimate address depends only on the
hop and the subcarrier count, so elem_seq sends it in row 1. The FIFO read
register holds a beat for two cycles, and a 2:1 mux feeds the lanes from it.

===  =========================================================================
Row  First element pair of a beat
===  =========================================================================
1    FIFO read, data registered. Estimate address registered
2    Lane input register. The estimate macro captures the address
3    Estimate data after the falling edge, registered next to the macro
4    Bank select by hop pair, combining partial products, first compression
5    Combining sums, weight
6    Rotation partial products from the lane's copy of the phase. Accumulator
     address registered
7    Rotation sums. The accumulator macro captures the address
8    Accumulator data after the falling edge, registered at once
9    Bank select by symbol half, add and saturate
10   Write data registered at the macro
11   The accumulator macro captures the write
===  =========================================================================

The second pair of a beat (subcarriers 4m + 2 and 4m + 3) runs the same rows
one cycle later and is written in row 12. The lane pipeline never stalls, and
all flow control acts at the FIFO read. Both bank selects sit behind registers
whose select is known a cycle early, so each adds one mux level in a stage
that the multipliers do not fill. Lane 1's long wire from the west arm to its
accumulator pair runs between the combining result register and the rotation
logic, so it has a whole cycle.

Memory map
==========

Each lane contains four macros. Two hold the estimates, split by hop pair, and
two hold the accumulators, split by symbol half.

========  ===============  ======================================  =====  ==========  ==========
Instance  Contents         Address                                 Words  Port 0      Port 1
========  ===============  ======================================  =====  ==========  ==========
u_est_lo  Hops 0 and 1     {hop[0], subcarrier}                    144    est_track   Lane read
u_est_hi  Hops 2 and 3     {hop[0], subcarrier}                    144    est_track   Lane read
u_acc_lo  Symbols 0 to 6   (symbol mod 7) x 36 + subcarrier div 2  252    Lane write  Lane read
u_acc_hi  Symbols 7 to 13  (symbol mod 7) x 36 + subcarrier div 2  252    Lane write  Lane read
========  ===============  ======================================  =====  ==========  ==========

The estimate word holds antenna 0 I in [7:0], antenna 0 Q in [15:8], antenna 1
I in [23:16] and antenna 1 Q in [31:24], 8 bits each. The accumulator word has
the demapper's element format (I in [11:0], Q in [23:12], weight in [31:24]).
est_track reads and writes port 0 of the estimate macros. The subcarrier in
the estimate address has 7 bits, so every estimate macro holds all 72
subcarriers of its two hops. Both lanes' copies are written in the same cycle
with the same word, and each lane reads only its own subcarriers.

In the earlier plan one 512-word macro held a lane's estimates and another its
accumulators. Each such memory is now split by its top address bit
(hop[1] for the estimates, the symbol half for the accumulators) into two
256x32 macros. The split adds no access. Every element pair still makes one
estimate read, one accumulator read and one accumulator write, each on one
macro of its pair, so a lane keeps one element a cycle. The only addition to
the path is the bank select in rows 4 and 9, which fits beside the multipliers
and the adder, so the latency stays at 11 and 12 cycles.

Rules of the design
===================

These rules settle the cases in which the stream, the resets and the track
updates interact.

Hop and phase at each block
  The hop index is loaded from first_hop at every block. At the configuration
  beat theta advances by gap x 504 x F, where gap is the number of idle
  subframe slots since the previous block. Subframes that the block discarded
  or that were never sent therefore do not put the hop or the phase out of
  step with the narrowband and the oscillator, as long as the FFT knows which
  subframes were read (the interface document, FFT reset next to a beat).

FFT reset
  rst_fft_n reaches the core only as a synchronous flush. It has its own reset
  synchronizer in the clk_core domain, followed by two more flops whose output
  is the flush. Apart from that synchronizer's two flops, no clk_core flop is
  cleared asynchronously by rst_fft_n. The flush empties the read side of
  elem_fifo and ends the block as a configuration beat would. The write
  pointer crosses to clk_core through three synchronizer flops, so the flush
  (from the second clk_core edge after rst_fft_n falls) always arrives before
  the reset write pointer (from the third edge at the earliest), and lasts
  until the reset pointer has arrived. This holds while rst_fft_n reaches the
  write side's reset synchronizer and the core's within one clk_core period
  of each other. The functional constraints bound both wires to half a
  period (6.25 ns).

  The flush acts on what the core has read, not on what the FFT port has
  accepted. A beat that was read before the flush is processed in full, both
  of its element pairs, and a beat still in elem_fifo is lost. A subframe
  starts when its first beat is read. Only then does it take a slot, advance
  theta and apply the correction of two slots before. The core prepares a
  subframe for three cycles before that read (the start checks and two cycles
  for the phase), and a flush that arrives in those cycles must leave the slot
  count, theta, F, the offsets and the pending corrections as they were. A
  final repetition that has started is padded from its first unread beat, so
  the demapper still receives 504 beats ending with dm_last. One that has not
  started is not streamed. The interface document gives the resulting timing
  at the ports (Resets).

  A flush can be as short as two cycles, so elem_seq holds it until it reaches a
  state that acts on it, and the read side of elem_fifo stays empty while it
  is held. A flush of any length therefore ends the block. A configuration
  beat that was read before the flush is applied first, with its gap and
  new_channel, and its block then ends without a subframe. A final
  repetition that is being padded is padded to its end first.

Track update order
  A track update starts only after its subframe has taken all 252 beats. An
  aborted subframe updates nothing, but it still counts as a subframe slot. A
  subframe does not start while an update of its own hop is pending, or while
  the update of the subframe two slots before it is pending. This keeps lane
  reads and track writes on different addresses, and it makes every
  correction available at the start of the slot that applies it.

New channel
  new_channel clears all tracks, the drift state (theta, F and the offsets)
  and any pending drift correction. A change of the hop count clears the
  tracks, the offsets and any pending correction, and keeps theta and F. A
  track update or correction of the previous block that is still being
  computed when new_channel or a change of the hop count starts the block is
  dropped. A core reset clears all of them.

Floorplan
=========

The outline is an L, the bounding box with its northeast quarter removed for
the modem's FFT and sample buffer. The data flows from the notch's
south-facing edge to the south edge. The macro has pins on all four edges
(port 0 on the bottom and west, port 1 on the top and east, addr1[7:4] on the
bottom), so no macro is flush with a core edge, and every macro side keeps at
least 14 um of rows beyond its 10 um halo. Macros take the orientations N and
FS only and sit on the placement grid with their top edge 0.8 um above a
multiple of 6.9 um.

Estimate block
  The four estimate macros form a 2x2 block in the west arm. Each lane's pair
  is one column, the lower macro in N and the upper one in FS, so that their
  dout1 edges face each other across a channel (60 um in releases 1.0 and
  1.1, 40 um in 2.0). The channel holds the read registers. A 40 um strip above the block carries
  est_track's port-0 registers for the upper macros. The block needs about
  1,070 by 920 um and may reach below the west arm into the south arm.

Accumulator row
  The four accumulator macros stand in one row 40 um above the south edge,
  which leaves room for their port-0 pins. Lane 0's pair is to the west and
  lane 1's to the east. The middle gap holds the demapper pins and the output
  register, with out_stream's FIFO just above it.

Logic strip
  Between the row and the notch, elem_fifo sits under the notch's south edge,
  the front end (elem_seq to phase_acc) at the notch's inner corner, and each
  lane's datapath above its accumulator pair.

The floorplan script fails if a macro group or a channel does not fit.

Release 2.0 keeps the outline, the pins, their order and the macro groups,
and revises the channels at the cause of the congestion that releases 1.0
and 1.1 carried (287 and 919 tracks of overflow at their last global route).
On the release 1.0 floorplan with the new RTL, 443 nets crossed the lower
estimate macros' mid-height (y = 1,050 um) through the three ways north,
where the macros' own pins need about 280: logic that the placer had put in
the corridor, the top strip and the read channels drew its operands and
results across the block. The channels are now sized from the pins that
must pass them and kept free of logic, so that only the macros' own wires
and their buffers use them. A vertical way offers about 2.4 tracks a micron
(met2 at 0.46 um and met4 at 0.92 um, less the pin-access reserve of
release 1.0 and the met4 straps), a horizontal one about 3.1 (met1 at
0.34 um and met3 at 0.68 um).

==========================  ======  ============================================  =========  ==========
Channel                     Width   Pins that pass it                             Needs      Offers
==========================  ======  ============================================  =========  ==========
West strip, column          39, 60  Upper macros' port 0: lane 0 76 (din0,        about 280  468 tracks
channel and corridor (ways  and 96  dout0, addr0, csb0, web0, clock gate),                   at y =
north past the lower        um      lane 1 44 (no track reads); port 1 of both               1,050 um
macros)                             macros 15 a lane; 64 read registers'
                                    outputs a lane
Read channel (between a     40 um   64 read registers' outputs and 11 port-1      about 75   124 tracks
lane's macros; 60 um in             wires of each lane, to the channel's ends     a lane
1.0 and 1.1)
South strip (under each     40 um   Port 0 of both macros of a pair (din0 and     about 48   124 tracks
accumulator pair)                   addr0 shared, csb0, clock gates) and          a pair
                                    addr1[7:4]
==========================  ======  ============================================  =========  ==========

The read channel is 40 um, not 60: it holds the 128 read registers, which
the placement puts across from their read pins, and nothing else. The
corridor by the notch, the top strip, the read channels, the strips south
of the accumulator pairs, the rows between the outer accumulator macros
and the core's edges, and the rows before the column channel's mouth under
the lower estimate macros (30 um deep, 120 um either side; the read words
turn there into the logic strip, run r24) are soft blockages, which only
buffers enter. The placement swells cells where its own global routes, with
the router's layer adjustments, pass 80% of capacity, and the router routes
by congestion alone (run r24). The
placement puts each macro port's clock gate by the port's clock pin. The
240 spare cells (24 clusters on release 1.1's grid) are placed with the
design, held in place after legalisation and recorded.

==================  ====  =========================================================
Edge                Pins  Signals
==================  ====  =========================================================
Notch, south face   165   clk_fft, rst_fft_n, fft_valid, fft_ready, fft_cfg and
                          fft_data, in the FFT's order (see the interface document)
South, middle gap   67    dm_valid, dm_ready, dm_last, dm_data
West                20    clk_core, rst_core_n, test_mode, scan_en, scan_in,
                          scan_out
==================  ====  =========================================================

Signals route on met1 to met4. The power grid has met1 rails and met4 and met5
straps over the whole L and none over the notch. The met4 straps stand
54.28 um apart since release 2.0 (27.14 um before): each drops a via stack
onto every rail that it crosses, and these took routing tracks from the
logic strip where the last global route overflowed (run r24). The met5 straps cross the
macros and drop onto their met4 rings. Static IR drop must stay within 3% per
rail, taking 3 mW for each macro.

met5 is the top metal of the kit, so no wire of the chip can cross the block
to feed the straps from above. Every met5 strap (1.6 um wide, 27.2 um apart on
each net) therefore runs out to the outline at both ends, and the block's
supply pins are these ends, 5 um of strap each. You must connect VDD and VSS
of the chip to these pins on met5. The block has no other supply pin.

==========================  =================================  ========  ========
Edge                        Pin centres                        VDD pins  VSS pins
==========================  =================================  ========  ========
West                        x = 2.5 um, y = 19.04 to 1,759.84  64        65
East face of the south arm  x = 2,308.54 um, y = 19.04 to      32        32
                            875.84
Notch, west face            x = 1,153.02 um, y = 889.44 to     32        33
                            1,759.84
==========================  =================================  ========  ========

The power grid stage finds the strap ends on the outline in the layout and
writes the pins. The feed points of sign-off's IR analysis are the centres of
the same pins, generated from the final DEF into the sign-off configuration
(``make supply-sources``), and ``make check-supply-sources`` fails when the
committed list no longer matches the layout.

Fed at these pins with 87.2 mW (48.8 mW of it in the macros), the worst static
drop is 4.2 mV (0.23%) on VDD and on VSS against the 3% limit (54 mV), in the
middle of the south arm, where the straps are furthest from both ends (run
r13). A strap of the south arm is 2,311 um of 1.6 um met5 at 0.0285 ohm a
square, 41 ohm end to end, and carries about 0.8 mA, so fed at both ends its
middle drops about 4 mV, which the analysis confirms (4.2 mV). The drop of the chip's
grid up to these pins adds to the block's.

Every wire segment and via of the grid must carry at most the DC average
current rating of its layer in the kit's technology LEF, per micron of width
for a wire and per cut for a via, at the workload's power. The LEF gives these
ratings at a junction temperature of 90 C, and they are taken as given. The
ratings are 2.8 mA/um on met1 and met2, 6.8 mA/um on met3 and met4, 10.17 mA/um
on met5, and 0.29, 0.48, 0.48 and 2.49 mA a cut from via to via4. On release
2.0's layout (run r26) the element that carries most against its rating is a
single via4 cut next to an east feed point, where a met5 strap drops onto a
macro's met4 ring: 1.48 mA, 59% of its rating.
``make check-grid-current`` judges sign-off's per-segment currents against these
ratings, with widths and cuts from the layout.

Clocks, modes, resets and scan
==============================

========  =====================  =======  =================  ================
Clock     Function               Shift    Setup uncertainty  Hold uncertainty
========  =====================  =======  =================  ================
clk_core  12.5 ns (80 MHz)       50 ns    0.4 ns             50 ps
clk_fft   16.276 ns (61.44 MHz)  50 ns    0.5 ns             50 ps
========  =====================  =======  =================  ================

The two clocks are asynchronous. The element FIFO is the only data crossing,
with Gray pointers (three flops toward clk_core, two toward clk_fft), and the
two reset crossings are the only others. Setup is signed off at ss_100C_1v60
and hold at every corner, with 5% OCV. The SRAM has only a typical view,
derated by 10%, so every figure that depends on macro timing is an estimate.
Clock trees are built per clock with bounded skew. The SRAM clock pins join
the register tree, so macros and flops are balanced together. Clock gates
(sky130_fd_sc_hd__sdlclkp with scan_en on the test enable) stand at each lane,
the estimator units, the reference generator, the store of symbol 0's pilots,
the configuration registers and each FIFO entry.

A trunk is a clock net that a clock port, a tree buffer, a tree inverter or a
clock gate drives and that itself drives a tree buffer, inverter or clock
gate. Trunks route at twice the kit's spacing, at the kit's width, on met1 to
met4, so that their coupling is that of 1.x's upper levels or less. The nets
to registers and macros keep the default rule. Since release 2.1 this is a
metal-only ECO on release 2.0's routed database (the clock trees of 2.0 were
built without the rule, to clear the last global route). Clocks route on met3
and met4, and on met2 too in the column channel between the estimate macros.
Where the rule would leave the global route over capacity, the trunk keeps the
default rule and is named with its reason. The trial routes of run r26 named
124 of the 458 trunks, 2 roots among them (clknet_0_clk_core and
clknet_0_clk_fft), because horizontal clock wires have met3 alone and the rows
below the notch and in the middle of the die leave it no room.

The modes are func (scan_en and test_mode low) and shift (both high, resets
held inactive). Each reset asserts asynchronously in its own domain and is
released through a reset synchronizer. rst_core_n also clears the clk_fft side
of elem_fifo, asserting asynchronously and releasing through the clk_fft
synchronizer. rst_fft_n reaches the core only as the flush described in Rules
of the design. In test mode every reset comes straight from its port.

Full scan uses mux-D flops, swapped in after the floorplan and stitched by
location after global placement. No chain crosses a clock domain or ends on
the first stage of a synchronizer, so no lockup latch and no shift timing
between the clocks is needed. Each clock gets the share of the eight chains
that gives the shortest longest chain, and the chains of one clock are within
10% of each other. With 7,470 clk_core and 1,307 clk_fft flops this gives six
chains of about 1,245 flops and two of about 654. Seven and one would give
chains of 1,068 and 1,307 flops, and five and three 1,494 and 436. The
longest chain (1,246 flops) sets the shift time, 14% above an even split of
1,097 flops.

Sizes and margins
=================

The outline was fixed at RTL freeze from the placed standard-cell area, and
the other figures are derived. Figures that rest on the SRAM's typical-only
timing view are estimates.

=======================  =============================================  ==========================
Quantity                 Derivation                                     Value
=======================  =============================================  ==========================
Macro area               8 x 479.78 x 397.5 um                          1,525,700 um2
Macros with halos        8 x 499.78 x 417.5 um                          1,669,265 um2
Placed cells and taps    Detailed placement of the frozen RTL           613,138 um2
Free area at 45%         613,138 um2 / 0.45                             1,362,529 um2
L outline                Macros, halos and free area, snapped to the    3,032,244 um2, of which
                         rows and sites                                 1,362,979 um2 are free
Core bounding box        L / 0.75 at 2,200 : 1,680, snapped to rows     2,300.92 x 1,757.12 um
Die                      Core and a 5 um margin on each side            2,311.04 x 1,768.00 um,
                                                                        4,085,919 um2
Notch                    North-east quarter, snapped to the rows        From (1,155.52, 884.00) to
                                                                        the north-east corner
West arm                 1,155.52 um against 1,079 um for the block     A 96 um corridor by the
                         and its west strip                             notch
IR drop per rail         48 mA (87 mW at 1.8 V), about 0.8 mA on a      About 4 mV evenly loaded,
                         south-arm strap. The strap (2,311 um, 1.6 um,  8 mV with the load at the
                         0.0285 ohm/sq) is 41 ohm, fed at both ends,    middle, against 54 mV (3%)
                         so I R / 8 to I R / 4
Cycles per subframe      252 beats x 2 + start, against 1,008/2 + 56    504 + start <= 560
Latency                  Rows 1 to 11 and 1 to 12                       11 and 12 <= 12
out_stream depth         Credit loop of about 13 cycles                 16 beats
Reference readiness      Four sequences of at most 36 cycles from the   Ready by cycles 37, 73,
                         subframe start, against the first pilot that   109 and 145, needed from
                         uses each, at two cycles a beat                255, 147, 255 and 399,
                                                                        so 74 cycles spare at least
=======================  =============================================  ==========================

The estimate block sets a floor on the outline. Below about 0.43 mm2 of cells
the outline at 45% would leave the west arm narrower than the block, and the
fit check fails. You then change the aspect ratio, not the utilization.

The block leaves three ways north past its lower macros, which block met1 to
met4: the strip west of it (24 um of rows beyond the halo), the 60 um column
channel and the corridor by the notch. They carry each lane's estimate words
south to the combining logic and the upper macros' port-0 wires north to the
top strip. Global placement keeps the corridor nearly free of cells, and the
strip and the channel hold no logic. With these, the first global route's
overflow of 1,124 tracks fell to 5.

In a final repetition a FIFO read takes two credits, one for each element
pair. Reads come every second cycle, so credits are used at one a cycle. A
credit returns when its beat leaves out_stream, one cycle after the write in
row 11 or 12, so about 13 credits are in flight at full rate. 16 beats cover
them with the two-credit grain of a read. Backpressure delays the FIFO read,
never the 12-cycle path. The 560-cycle budget holds for consecutive subframes
on different hops. A block that starts on the hop of the previous subframe
waits for that hop's update.

The drift loop measures the phase that a hop drifts between two of its own
visits, N subframes apart. The CORDIC resolves a full turn, so the residual
frequency offset must keep that drift below half a turn. This gives ±125 Hz
with four hops (4 ms between visits) and ±250 Hz with two (2 ms). The model
confirms both edges (``python3 model/pull_in.py``, recommended gains, 96
subframes to settle and then a block of eight). Inside the ranges F comes
within 1 Hz of the offset for good after 25 to 49 subframes and ends within
0.01 to 0.24 Hz of it, and the last combined subframe has no sign errors.
Beyond them the loop locks on an alias, F = f -/+ 1000/N Hz, which nothing in
the block detects. These figures are those of the model's own channel (seed 21,
amplitude 150, noise 6). What the block promises is the two ranges and no
sign errors inside them.

=====  ==========  ===========  ================  ===================  ===================
Hops   Offset      Factor of    F at end (Hz)     Settled (subframes)  Sign errors of 960
                   the edge
=====  ==========  ===========  ================  ===================  ===================
4      ±100 Hz     0.80         +99.95, -100.01   25 and 33            0
4      ±118.75 Hz  0.95         +118.69, -118.66  25 and 29            0
4      ±131.25 Hz  1.05         -118.75, +118.66  never                102 and 102
4      ±150 Hz     1.20         -99.95, +100.01   never                102 and 100
2      ±200 Hz     0.80         +200.04, -200.13  39 and 38            0
2      ±237.5 Hz   0.95         +237.26, -237.74  49 and 38            0
2      ±262.5 Hz   1.05         -237.56, +237.32  never                481 and 481
2      ±300 Hz     1.20         -200.34, +199.77  never                481 and 480
=====  ==========  ===========  ================  ===================  ===================

Release 1.0 had the same edges and no sign errors inside them, and settled
within two subframes of these counts (``python3 model/pull_in.py --release
1.0`` gives its table). On an alias with four hops it showed 44 to 63 sign
errors against 100 to 102 now. The alias leaves a phase ramp of f - F over
each subframe. Release 1.0's own errors, the ramp within a symbol and the late
derotation of the estimates of symbols 0 and 7, grow with F, which on an alias
has the opposite sign to f - F, so they cancelled part of that ramp.

The vector generator (``python3 model/make_cases.py``) applies a residual
offset of 40 Hz with the recommended gains and sends the cell's true
reference values at the pilots. It prints "0 sign errors in 960 data
elements" for the last combined subframe of each settled block of the
workload and cell_sequence runs, against the data that it sent. The pilot
positions are left out of that count, because their values change from one
repetition to the next.

Phase error
-----------

You get the phase error of the combined elements against an ideal oscillator
from the model with ``python3 model/phase_error.py``, which runs release 1.0
and release 1.1 on the same streams. The channel is
static and frequency selective, without noise, at an amplitude of 350. The
oscillator's phase is taken at the middle of each symbol's useful part in a
30.72 MHz sample grid with the normal cyclic prefix. F is set to the offset's
value, rounded, and the oscillator runs at exactly that F, with the drift
corrections switched off, so only the time alignment of the phases is
measured. Two hops take two blocks of four repetitions, once with pilot shift
1 and once with 4. The error is the angle of each of the 960 data elements of
the last combined subframe against the QPSK symbol sent, over both pilot
shifts. The table gives the mean, RMS and maximum of its size in degrees.

======  =====  =======  ====================  ========================  ===========
Offset  F      Release  Measured              Expected                  Cyclic
                        (mean, RMS, max)      (mean, RMS, max)          prefix
======  =====  =======  ====================  ========================  ===========
0 Hz    0      Both     0.29, 0.36, 0.95      0, 0, 0                   0
40 Hz   1332   1.0      1.47, 1.78, 3.99      1.37, 1.68, 3.57          0.008
40 Hz   1332   1.1      0.29, 0.36, 1.03      0.004, 0.005, 0.006       0.008
250 Hz  8322   1.0      8.66, 10.61, 22.21    8.55, 10.53, 22.32        0.047
250 Hz  8322   1.1      0.33, 0.41, 1.15      0.066, 0.081, 0.099       0.047
======  =====  =======  ====================  ========================  ===========

At 0 Hz every phase is zero, so that row is the rounding floor of the
datapath. The expected error is that of a flat channel with evenly spaced
symbols. For release 1.0 it is the ramp within a symbol (17 x F to -18 x F)
less the estimate's error of -108 x F (symbols 0 and 7) or +36 x F (symbols 4
and 11), interpolated. For release 1.1 it is the interpolation term and the
weights of Derotation and track averaging. The last column is the cyclic
prefix's bound, 16/30,720 x 504 x F, which adds to the expected maximum.
Release 1.1 stays within 0.05 degrees of the floor on average at both
offsets, and release 1.0 is off by 1.5 degrees on average at 40 Hz and by 9
degrees at 250 Hz.

Verification
============

The testbench (``tb/pdsch_rx_tb.sv``) sees only the ports and a model of the
macro that publishes each port access. It reads the input beats and the
expected output beats of each run from ``tests/cases/``, which the reference
model writes (``make model``), and compares every output beat. The sign-off
command runs it on the RTL and on the netlists, with coverage and mutants.

================  ==============================================================================
Run               Cases
================  ==============================================================================
workload          Back-to-back subframes over four hops, FFT always valid and demapper always
                  ready. Prints the figures subframe_cycles and latency_cycles
single_beat       One beat into an idle pipeline, the write cycle of each subcarrier mod 4
backpressure      Random demapper backpressure and FFT gaps, with seeds 1 and 2, and a 200-cycle
                  demapper stall during the pads of a final repetition that a configuration beat
                  ends after element beat 100, so that the pads wait for output credits
blocks            Repetition counts at and below the hop count over two and four hops, back-to-back
                  blocks with different data, new_channel
reset_core        A core reset at beat 130 of subframe 3 with the FFT running on, and another
                  200 output beats into a final repetition, with dm_valid high and dm_ready low,
                  then a block without new_channel
reset_fft         An FFT reset at beat 130 of subframe 3 and the FFT's restart
config_inside     A configuration beat inside a block and inside a final repetition
full_scale        Full-scale samples, which also reach the pilot component limit
config_pairs      Pairs of configurations, pilot shifts 6 and 7, subframe numbers above 9,
                  bandwidth codes 6 and 7
cell_sequence     Cells 12 and 252 at pilot shift 0, a block on other narrowbands and bandwidth,
                  and a cell whose second block has one hop without signal
reset_fft_edges   FFT resets next to a beat of a final repetition, in each timing window of
                  the interface document (Resets)
reset_fft_states  FFT resets during the pads of a final repetition that a configuration beat
                  cut, just after a configuration beat is read, and for a few nanoseconds while
                  a subframe prepares its phase, each followed by a block whose output shows
                  what the ended block changed
================  ==============================================================================

A bench entry can name several runs with commas between them, and they then
run one after the other in one simulation. Before each run after the first,
the testbench stops at an instant where both clocks are low, restarts the
clocks, applies both resets as at time zero and returns all of its own state
to its start, so that each run behaves as it does alone, shifted in time. The
simulation prints BENCH PASS only if every run passed, and BENCH FAIL names
each run that failed. Sign-off allows twelve bench entries, so
reset_fft_states runs after reset_fft_edges in the entry
``+test=reset_fft_edges,reset_fft_states``. You can also give either run
alone (``+test=reset_fft_states``).

The vector generator checks its own streams as it writes them. For
cell_sequence, decoding the same input with the cell identity, first
subframe, narrowbands or bandwidth one off, or with a fixed reference,
changes every output beat of every block, so the run fails on a wrong
reference. The silent hop's three updates leave F and every offset as they
were, and the same updates without the gate move F by up to 17 Hz. For
reset_fft_states the generator replays the model's events with one outcome
of a reset changed. The block after the reset must change in every case but
one: the ended block's new_channel lost (504 of 504 output beats), the cut
subframe started (504) and the cut subframe counted as a slot only (353).
The configuration beat that the reset follows at once carries no new_channel
and no gap, so taking it unread must leave the output as it is, which makes
the run independent of the edge at which the write pointer synchronizer
resolves.
``make model-test`` compares the model's sequence with a second, bit-serial
implementation of the two recursions, written apart from the model, over 296
configurations (cells 0, 503 and 511, slots 0, 1, 18 and 19, every bandwidth
code and the narrowbands at both ends), and fails on a copy with one tap
moved.

RTL freeze
==========

The RTL is frozen at commit 39b042b, and the outline above is derived from its
placed cell area. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and its commit and run record give that reason.
Coverage of lines and branches is part of CI from the freeze on.

Three changes came after the freeze, each with its reason in its commit and
in run r13. They are the pilot reference generator (design review, DR-9),
the gate of the drift correction on small correlations, and the undoing of a
subframe's start when an FFT reset flushes its first beat before it is read
(testbench run reset_fft_edges). They add 952 registers (7,825 to 8,777)
and about 8% of the cell area, on the frozen outline.

Release 1.1 changes phase_acc and est_track (see Phase accumulator and
Derotation and track averaging). Its reason is the phase error of release
1.0 against the oscillator, within each symbol and in the estimates, which
Phase error gives. The change is made as a functional ECO on the release 1.0
layout: the new RTL is synthesized with release 1.0's settings, and only the
cones of the registers that differ in phase_acc and est_track are copied
into the routed database, beside spare cells for a later fix in metal. The
integration notes and the run records give the patch and its figures.

Release 2.0 recovers power and changes no function: every port in every
cycle is as in release 1.1, and the locked bench passes unchanged. Each port
of each macro gets its own clock gate in the SRAM wrapper, opened by the
select that drives the port's chip select and by scan_en in shift, so that a
deselected port sees no edge (the macro's view charges every edge). Clock
gates by register group follow in out_stream (one a queue entry, opened by
the push that writes it, and one on the output data while an entry is
stored), phase_acc (six groups, each opened by the strobes that already
qualify its loads), elem_seq (the beat register, in BEAT_FIRST), each lane
row (opened by the row's valid register), the pilot sums (one gate for each
bank and group of six grid places, opened by the subframe start's clear of
its bank or an add to one of its places) and each lane's estimate and
accumulator registers (opened only for the macro of the pair that was read).
No register is added. The registers that hold other values than release
1.1's are the lane rows' data registers, which hold their last pair through
a bubble, the lanes' estimate and accumulator registers, which hold an older
word while pairs read the other macro, and registers that read a macro port
after a deselected edge, whose read data now hold where they went unknown
(``make equiv-release``). The block is laid out anew on the
same outline, pins and pin order (see Floorplan), with the spares of release
1.1 placed with the design.

Status and known weaknesses
===========================

The README gives the measured figures against the targets, with the run and
commit of each, and says what is signed off and what is open. These
weaknesses are known and open:

* The data phase takes the symbols as evenly spaced, and each estimate is
  derotated after interpolation. Both leave under 0.15 degrees at 250 Hz
  (see Phase error), well below the datapath's rounding floor.
* Sign-off's comparison of the final netlist with the RTL leaves some of its
  compare points to 20,000 random cycles (669 of 27,133 in run r18; 676 of
  26,857 in release 1.0, run r13; release 2.0's in its release run). They are the
  registers behind products and sums of products: the MRC and rotation
  products of both lanes, the tracker's correlation, rotation and
  interpolation products, the phase sums, the derotation sums and grid index
  of the pilot path, and the c_init product of the reference generator.
  Synthesis builds these as trees of its own form, which that comparison,
  given no hints, does not match. The
  project's own check proves the netlist that sign-off compares with (since
  release 2.0 the synthesized netlist; in release 1.1 the release 1.0
  synthesis with release 1.1's cones spliced in) equal to the RTL, and
  sign-off proves the final netlist equal to that one, so the two proofs
  together cover these registers (runs r11, r13, r16 to r18 and release
  2.0's). Since release 2.0 the own proof takes the registers free, not one
  to one, because synthesis joined two register bits that are equal from
  reset on.
* The drift loop locks on an alias, F off by 1000/N Hz, when the residual
  offset lies beyond its pull-in range (see Sizes and margins). Nothing in the
  block detects it.
