=============
Design review
=============

The pdsch_rx design was reviewed by working concrete cases through the plan.
Each row below is a fault found that way, with the change made for it and the
run that covers it. Rows DR-9 to DR-13 come from a second review of the plan,
rows DR-14 and DR-15 from the first routed design and its own checks,
rows DR-16 to DR-21 from the review of the plan for release 1.1, rows
DR-22 to DR-24 from the review of the plan for release 2.0, rows DR-25 to
DR-29 from the review of the plan for release 2.1, and rows DR-30 to DR-34
from the review of the plan for release 3.0.

=====  ========  ==============================================================  ====================================================  ===========================
ID     Severity  Failing case                                                    Fix or status                                         Covered by
=====  ========  ==============================================================  ====================================================  ===========================
DR-1   high      The estimate address was registered in row 3, so its data came  elem_seq sends the estimate address in row 1, and     workload (FIGURE
                 in row 5 and the write moved to row 13. Elements 4m+2 and 4m+3  the FIFO read register feeds the lanes through a 2:1  latency_cycles),
                 waited one more cycle in the gearbox and were written in row    mux. The pairs are written in rows 11 and 12.         single_beat
                 14.
DR-2   high      A two-entry output buffer got each credit back after about 11   out_stream is a 16-beat FIFO. A final-repetition      workload (FIGURE
                 cycles, so a final repetition took about 2,770 cycles against   read needs two free credits, and the lane pipeline    subframe_cycles),
                 560. With one credit per pair, a second pair could wait in the  never stalls.                                         backpressure
                 gearbox while dm_ready was low.
DR-3   high      A hop's first subframe only trained, so R = 4 over four hops    Tracks persist across blocks. The first contributing  blocks, and the
                 combined nothing and streamed stale sums. Nothing cleared the   subframe writes without reading, and a block without  same-address assertion in
                 accumulators between blocks. At R = 1 back to back, a block's   one streams zero weights. DR-10 replaced the hop      every run
                 last track write hit the addresses that the next block read.    index that ran across blocks, and the start rule of
                                                                                 DR-12 holds off the same-address case.
DR-4   high      The stream has no subframe marker. After a core reset at beat   After either reset the core discards element beats    reset_core, reset_fft
                 130 of subframe 3 the FFT went on, so beat 139 became beat 0    until a configuration beat, which starts every
                 and data was taken as pilots. An FFT reset alone left the beat  block. An FFT reset ends the block. The core reset
                 count running, and fft_ready stayed high for two clk_fft        reaches the clk_fft side asynchronously.
                 cycles after a core reset began.
DR-5   medium    Three lanes need twelve macros and at least 504 cycles for a    The lane count stays at two. The first synthesis is   First synthesis cell count
                 final repetition against 392. One lane needs four accumulator   compared with the estimate of 38,000 cells.           (run r01)
                 macros.
DR-6   medium    Macros flush with a core edge lost pins on it (addr0[7:1],      No macro touches a core edge, every side keeps 14 um  CI floorplan check
                 csb0 and web0 on the west, addr1[3:1] and csb1 on the east).    of rows beyond its halo, and a 40 um strip serves
                 The flipped upper estimate macros faced port 0 and addr1[7:4]   the upper macros' port 0.
                 north.
DR-7   medium    Moving lane 1's estimate pair into the south arm left about     The fallback is dropped. The floorplan script fails   Floorplan fit check
                 431 um above the accumulator row against the 457 um that it     when a macro group or channel does not fit.
                 needed.
DR-8   low       The plan gave din a 0.04 ns slew limit, which the Liberty       Corrected in the list of macro pins.                  Sign-off timing, which
                 gives only to addr and wmask.                                                                                         fails a pin name that
                                                                                                                                       matches nothing
DR-9   high      Every pilot is divided by the same reference (1 + j)/sqrt(2).   pilot_ref generates the cell's Gold sequence per      cell_sequence (cells 12 and
                 The pilots of a real cell carry the cell's QPSK sequence, so    slot and pilot symbol for the hop's narrowband, and   252 at pilot shift 0, a
                 the estimates average out.                                      pilot_ls divides every pilot by its own reference     block on other narrowbands
                                                                                 before the sum. Fixed in the design and model.        and bandwidth, each block
                                                                                                                                       against the model) and
                                                                                                                                       ``make model-test`` (the
                                                                                                                                       model's sequence against a
                                                                                                                                       bit-serial second
                                                                                                                                       implementation)
DR-10  high      With the hop index running across blocks, subframes that were   The hop is loaded from first_hop at each block, and   reset_fft, blocks
                 discarded or never sent put the hop and the phase out of step   theta advances by gap x 504 x F at the configuration
                 with the narrowband and the oscillator.                         beat. Fixed in the design and model.
DR-11  high      An FFT reset also cleared clk_core flops of the FIFO's read     The FFT reset reaches the core as a synchronous       reset_fft, clock-domain
                 side asynchronously, between clock edges and unknown to         flush, and the write pointer crosses through three    crossing check of sign-off
                 elem_seq, which had to end and pad the block in step.           flops, so the flush arrives first. Fixed in the
                                                                                 design and model.
DR-12  medium    A block starting on the hop of the previous subframe could      Updates start only after a whole subframe. A          config_inside, with the
                 read a track while its update was still writing it. An aborted  subframe waits while an update of its hop or of the   same-address assertion
                 subframe could start an update from partial pilots.             slot two before is pending. Fixed in the design and
                                                                                 model.
DR-13  medium    A new channel with the same hop pattern kept the old tracks,    new_channel clears all tracks, theta, F, the offsets  blocks (last block)
                 and the old drift state and pending corrections then rotated    and any pending correction. Fixed in the design and
                 the new channel's first tracks.                                 model.
DR-14  low       Eight chains within 10% of each other and no chain across a     Chains stay on one clock, so no lockup latch and no   Floorplan and scan check
                 clock domain cannot both hold with 6,518 clk_core and 1,307     shift timing between the clocks is needed. Each       (chain_balance), and its
                 clk_fft flops. Six and two chains are 66.6% apart, and seven    clock gets the share of the eight chains that gives   bad split in the floorplan
                 and one give 931 and 1,307 flops.                               the shortest longest chain (six and two), and the     check's failing input
                                                                                 chains of one clock are within 10%. The longest
                                                                                 chain sets the shift time (1,246 flops once the
                                                                                 pilot reference was added).
DR-15  medium    The static IR analysis fed VDD and VSS along every met5 strap   The analysis takes its feed points at the met5 strap  Sign-off's IR check with
                 and gave 0.03%. met5 is the top metal, so no chip-level layer   ends on the outline, the block's supply pins are      those feed points
                 can reach the straps from above, and the chip connects only     those ends, and the integration notes say where the
                 where the straps meet the outline.                              chip must connect.
DR-16  high      The last pair of every symbol (subcarriers 70 and 71) took the  The step is taken on the row-2 pair, after the pair   The bench's twelve runs
                 next symbol's phase, because elem_seq's symbol counter moves    at subcarrier 70, and the lanes' copy is the          against the release 1.1
                 one cycle before that pair reaches phase_acc's row-2            accumulator plus the offset. An assertion in          model (bit-exact), with the
                 registers. Keyed to a change of the pair's symbol instead, the  phase_acc holds that a lane's copy changes only with  assertion in every run
                 first pair kept the old phase. The lanes' copy, accumulator +   a symbol's first pair.
                 F + offset, would also have put every symbol one F late.
DR-17  high      Every estimate was derotated at the subframe's middle, but      Each interpolated estimate is derotated at 144, 192,  model/phase_error.py at 40
                 grid points of symbols 0 and 7 carry the phase at 144 x F and   240 or 288 pairs, as its low grid point and weights   and 250 Hz for both
                 those of symbols 4 and 11 at 288 x F: 19 and 6 degrees at 250   give it. The specification derives the error of this  releases, and the bench
                 Hz, more than the ramp within a symbol. Release 1.0's           form (Derotation and track averaging).                against the new model
                 specification did not state it.
DR-18  high      A new register hung on a neighbouring unit's gated clock        Each new flop takes the clock and reset net of a      The floorplan and scan
                 missed its load whenever that unit was idle, and equivalence,   start register that shares them in the new            check with a plain flop as
                 which proves gates as enables, failed. Synthesis maps no scan   synthesis, moved to the nearest leaf of that tree,    its failing input, the scan
                 flops, so copied flops arrive plain, and the floorplan check    is a scan flop, and joins the nearest clk_core chain  flush through every chain,
                 saw only flops with a scan data pin, so a missed swap passed.   within the 10% rule. The floorplan check fails on a   and sign-off's equivalence
                 Appending flops changed a chain that the chip's patterns and    flip-flop on no chain that is not a recorded spare.
                 the integration notes describe.                                 The integration notes give the new chains.
DR-19  medium    Spare cells drive nothing, so the final stage's check of cells  Spares are dont_touch with inputs tied low. Spare     The open-output check on
                 that drive nothing stopped the ECO, and its bad input, which    flops are non-scan and clocked from the nearest       the patched layout and on
                 expects one counted cell, failed too. Spare flops made after    ungated clk_core leaf as added sinks. The open-       its bad input, and make
                 the tree need a clock that no tree step gives them, and as      output check exempts exactly the recorded spares and  check-spare-record
                 scan flops they failed the chain check.                         still fails on one cut output that is not a spare.
DR-20  medium    Repair only on new cells could not meet the frozen checks: an   Start cells are locked and kept from sizing in every  Sign-off's frozen check
                 upsized driver is moved by the legaliser, a clock buffer on a   stage of the patch, the nets between start cells and  with its figures, the
                 leaf that gains a flop is resized, and the router moves         the patch's isolation buffers are kept from every     electrical check, the clock
                 neighbours and clock trunks, which can eat the +0.129 ns hold   repair, and the patch stage fails if a start cell     spread check, and slack at
                 margin or the 0.3 ns clock spread.                              moved, the last repair if one was sized, moved or     every corner (r18)
                                                                                 removed. Three slow nets of a tie's buffer chain,
                                                                                 which the flow's timer does not time and whose
                                                                                 drivers have no room to grow, are split with buffers
                                                                                 of the patch's own. No start cell was sized or moved
                                                                                 (r18; 7 and 4 in r17); each removed cell and each
                                                                                 added sink is named with its reason in the frozen
                                                                                 check's exceptions.
DR-21  medium    Resynthesis of the whole block built register copies and        The equivalence run between the start's and the new   That equivalence run (make
                 product trees outside phase_acc in other forms than release     syntheses names the registers that differ. Only the   patch-netlist), make equiv-
                 1.0, so the final netlist (1.0's trees plus the copied cones)   changed units' cones are copied, and the comparison   synth, and sign-off's
                 would be compared with a netlist that no proof can match.       netlist is the release 1.0 synthesis with them        equivalence
                                                                                 spliced in, proved equal to the new RTL register by
                                                                                 register by the own check.

DR-22  high      The macro's Liberty charges 9.589 pJ on every edge of clk0 and  The macros' share is reported apart and marked as an  The power report of each
                 clk1 in every csb and web state, so a macro costs 3.069 mW      estimate. The power of all but the macros is held to  release 2.0 layout from
                 whatever it does. Gating the macro clocks removes about 15.3    31.5 mW by the register gating and the layout alone   sign-off's per-instance
                 mW in the analysis, enough for the power target with almost     (make power-report fails above it), besides the       table, before and after,
                 no other work, while what silicon would save is unknown.        goal of power_mw at most 70 mW.                       in the run records
DR-23  medium    The port budgets count from each clock's mean register          The clock check judges each clock's mean register     make check-clocks on the
                 arrival, which the chip balances its tree to. A new tree with   insertion at ss and ff against release 1.1's (r18)    final layout, and
                 gates that moved the mean at ff 0.15 ns later would drive       within 0.10 ns, and fails outside it (seen to fail    check-clocks-insertion-bad
                 fft_data and dm_ready into their 0.0 ns minimum input budget    on a root buffer swapped for a delay cell). The tree  with the delayed root
                 at a chip built for 1.1, a hold failure at the chip while the   stage aims under the reference by the largest rise
                 block signs off.                                                that routing was seen to add, and the routed ECO
                                                                                 trims each clock's root to the reference on
                                                                                 extracted wires (r24).
DR-24  medium    "No overflow at the last global route" can be met by router     Overflow is judged with release 1.0's layer           The run records of the
                 settings that shorten no net (in r05 the pin-access reserve     adjustments unchanged, and the wire length and the    release 2.0 layouts, with
                 alone took overflow from 78 to 5 tracks), while the power       repair buffers' count and power are reported against  overflow, wire length and
                 yield counts on shorter nets and fewer repair buffers.          release 1.1's. The overflow was removed by placement  repair buffers against r18;
                                                                                 (blockage at the column channel's mouth,              make check-overflow
                                                                                 routability-driven placement), by met4 straps at
                                                                                 twice the pitch and by clock nets without the
                                                                                 double-spacing rule, each of which frees or saves
                                                                                 real tracks; wire length and repair buffers fell
                                                                                 below r23's and r18's (r24, r25).
DR-25  high      The overflow check needed the router's end-of-route message,    After every global route the flow prints the          make check-overflow and
                 which the router writes only for a command longer than about    overflow that the router holds, from a query that     check-overflow-bad on the
                 0.1 s, so it failed on r25's exact layout on a faster machine.  answers whatever the run time, and the check judges   rebuilt base and the ECO
                 It judged overflow messages that no log of that run held, and   that line for the route before detailed routing, in   (r26, r27)
                 after the route that followed the repairs (36 tracks over at    release 2.0's stage and in the trunk ECO. A missing
                 its start) no line gave what its passes left.                   or unreadable line fails. The bad input is the line
                                                                                 that the router gives for the same routes under
                                                                                 tighter adjustments. Judged again, release 2.0's
                                                                                 base leaves 0 tracks at each of its six routes, the
                                                                                 one after the repairs included.
DR-26  high      Trial c3 of r24 put the double-spacing rule on the upper half   The ECO is judged at global route first, with the     The trial routes in r26;
                 of the tree's levels and left 2 tracks over on clock trunks in  rule on every trunk and met2 opened to the channel's  make check-overflow and
                 the column channel, where clocks have met4 alone. The ECO puts  trunks: 382 tracks over on 323 gcell edges, nearly    check-trunk-rule on the ECO
                 the rule on all 458 trunks, with every other net routed and no  all horizontal, where clocks have met3 alone. Trial   (r27)
                 placement lever, so its last route would overflow.              routes then keep at the default rule the trunks that
                                                                                 cross the most congested edges, until the route is
                                                                                 clean: 124 trunks, each named with its reason in
                                                                                 flow/trunk_exceptions.txt (make trunk-trial).
DR-27  medium    None of the 24 spare clusters lies in the estimate block, 617   The rerouted trunks are timed on wires extracted      Sign-off's slack at every
                 um and more from the column channel and 956 um from the strip   with sign-off's slow rules before the ECO stage       corner and mode on the ECO
                 above lane 0, where the half-cycle estimate reads are. A path   ends, and a trunk that makes a path miss keeps the    layout (r27), and the
                 that the rerouted trunks made miss there could not be           default rule. No path missed (r26), so no trunk       stage's timing in r26
                 repaired.                                                       keeps it for timing.
DR-28  medium    frozen's base_layers and netlist keys compare cells, places     A goal bounds nets_rerouted at the trial's count      Sign-off's frozen and goals
                 and connections, and nets_rerouted is only a figure. An ECO     (1,673), and [frozen] keeps met5 and via4. make       checks on the ECO, check-
                 that rerouted all 65,496 nets, or put the rule on the leaf      check-trunk-rule reads the final DEF and fails on a   trunk-rule and its bad
                 nets, would pass every key.                                     trunk without the rule or any other net with it, the  input (r27)
                                                                                 named trunks apart.
DR-29  low       The plan's grid fallback, met4 straps back at 27.14 um, brings  The fallback is dropped and the straps stay at 54.28  make check-grid-current and
                 the overflow back (run V of r24: 8 tracks against 1) and        um. make check-grid-current judges every wire         its bad input on r25's
                 treats the wrong element. The worst currents flow in the via4   segment and via of sign-off's VDD and VSS currents    layout (r26) and on the ECO
                 next to a feed point and in the strap ends, which the met4      against the technology LEF's average rating. The      (r27)
                 pitch does not change.                                          worst element on r25's layout, a VDD via4 next to an
                                                                                 east feed point, carries 1.48 mA of its 2.49 mA, so
                                                                                 no element needed a cure.
DR-30  high      Cutting buffers frees sites but no routing track. Release       The rule was judged first, at the tree stage's first  Trials A, G, K, T and U of
                 2.1's global route overflowed with the rule on every trunk      global route, by region                               r30, r32, r34, r37; make
                 below the notch and across the middle, where the clocks have    (scripts/overflow_regions.py): 1,163 tracks on        overflow-regions; make
                 met3 alone, and the trunks that must now take the rule without  placements without the placer's spreading, 957 of     check-overflow (r38)
                 exception cross those edges.                                    them in the middle rows; 55 on release 2.1's
                                                                                 placement. Release 3.0 lets the placer spread for
                                                                                 its buffers and removes them after: 40 tracks at the
                                                                                 first route (32 below the notch, 8 in the middle,
                                                                                 none in the column channel). The last route before
                                                                                 detailed routing left 12 to 18 tracks under the
                                                                                 notch's south edge until the global-route stage
                                                                                 annealed the placement, with the cells on constant
                                                                                 nets held, until none was left (r37): none in r38,
                                                                                 and none at the routed ECO's routes.
DR-31  medium    2.1's trunk rule check passes a named trunk that is a root, as  The check also fails where a named trunk is a root    make check-trunk-rule and
                 2.1 named both, so a release could ship a root without the      (the chain from a clock port through single           its bad input, which names
                 rule that its own target forbids.                               repeaters) or lies on the way from a root to a clock  clk_core's root (r38)
                                                                                 gate; release 2.1's layout fails it on 2 roots and
                                                                                 20 such trunks. Release 3.0 names none of its 415
                                                                                 trunks.
DR-32  medium    Limits repaired once, on the legal placement, leave the         Limits and setup are repaired on the legal placement  Sign-off's electrical check
                 changes of the tree and the routes unrepaired, and a detoured   and again after the tree, at global route and on      (failed in r35, passed in
                 net breaks the slew limit on extracted wires.                   extracted wires in the routed ECO, sizing before      r36 and r38) and make
                                                                                 buffering; the area given back at global route takes  check-cells on r38's layout
                                                                                 back every size that breaks a slew or capacitance
                                                                                 limit and leaves cells on constant nets alone,
                                                                                 buffers behind tie cells take at least buf_4 (r35),
                                                                                 and the annealing holds the cells on constant nets
                                                                                 (r37), whose slew the flow's timing does not read.
                                                                                 The count of buffers reads the final netlist, so
                                                                                 every stage's buffers count.
DR-33  medium    A register copied per bank or lane shares its inputs with its   Not applicable in release 3.0: no register was        none (no copy made)
                 siblings, so a synthesis that merges equal registers joins the  copied. The widest nets (done_parity 266 buffers,
                 copies again and the repair rebuilds the buffer tree, while     two decode outputs 172 and 149) carry under 4% of
                 function and equivalence still pass.                            release 2.1's 16,456 buffers (r29), too few to close
                                                                                 the buffer target, and the area target was met
                                                                                 without copies (r38). The script that finds joined
                                                                                 copies was not written; a release that copies
                                                                                 registers needs it.
DR-34  low       Insertion within 0.10 ns of r18 is the bar itself: a tree at    The clock check takes 0.07 ns for insertion and 0.25  make check-clocks and its
                 +0.099 ns would pass with 1 ps of room.                         ns for spread, and the routed ECO evens each tree     two bad inputs on r38's
                                                                                 out on extracted wires and sizes the cells at each    layout
                                                                                 root before the check. Release 3.0 (r38): insertion
                                                                                 -0.003 and -0.031 ns for clk_core at ss and ff,
                                                                                 +0.039 and +0.014 ns for clk_fft; clk_core spread
                                                                                 0.207 ns at ss.
=====  ========  ==============================================================  ====================================================  ===========================

The covering runs are part of the testbench, and you find their vectors,
made by the reference model, in ``tests/cases/``. The run records hold their
results. These are the first synthesis (r01), the testbench, coverage and
mutants (r04, r06), the floorplan checks (r04, r06), and the whole sign-off
run with its crossing, timing and layout checks (r06, and for DR-9, DR-14 and
DR-15 the closure run r13 and the release run r14). DR-16 to DR-21 are covered
by the bench against the release 1.1 model, the phase error simulation, the
patch run r15 and the release runs r16, r17 and r18. DR-22 to DR-24 are
covered by the power baseline r19, the new base's runs r20 and the release
runs of 2.0, r22 and r23, and the runs r24 and r25. DR-25 to DR-29 are covered
by the trunk ECO's trials in r26 and the release run of 2.1, r27. DR-30 to DR-34
are covered by release 2.1's rebuild (r29), release 3.0's trials (r30, r32,
r34, r37) and its release runs (r31, r33, r35 to r38); DR-33 does not apply,
since no register was copied.
