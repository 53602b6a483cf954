r40: the flush mend, a new layout tried, and the ECO on release 3.0's routed database
=====================================================================================

The FFT reset's flush lasts only two clk_core cycles for a short rst_fft_n, and elem_seq acted on it only in
SUBFRAME_CHECK and BEAT_FIRST. A flush that met the pads of a cut final repetition, APPLY or BLOCK_WAIT after
a configuration beat was read, or SUBFRAME_PREP was lost, and the beats sent after the reset formed the
block's subframes. The run reset_fft_states (in the bench entry ``+test=reset_fft_edges,reset_fft_states``)
shows it on release 3.0's RTL, in the simulator and in sign-off's bench::

    fail run/test=reset_fft_edges,reset_fft_states: BENCH FAIL: part reset_fft_states, 20 errors, the first:
      output beat 1008 has weights 6 and 6 after a reset, before the next configuration beat
    ERROR in reset_fft_states ...: output beat 1008 (subframe 2, symbol 0, subcarriers 0 and 1): expected last 0
      data 06fcc03206fcbfc7, got last 0 data 0600904706045ff6

Single-case copies of the run (not committed) showed the other two cases: ``output beat 504 has weights 6
and 6 after a reset`` (reset after a configuration beat was read) and ``weights 2 and 2`` (short reset
during the phase preparation). With the mend (commit 7a98cd6) all twelve entries pass, in the simulator and
in sign-off's lock, design and bench checks (bench_subframe_cycles 518, bench_latency_cycles 12).

The constraints now bound rst_fft_n to both reset synchronizers to 6.25 ns. On the ECO layout sign-off's
slack check gives +1.173 ns to u_fft_reset and +1.598 ns to u_fft_reset_core at ss (recovery, path delay).

A new layout
------------

The mended RTL was laid out anew with release 3.0's flow (synthesis to final, in the working tree). The
flow answers any netlist change with another placement, and this one missed two release targets:

==============================  ===========================  ======================
Figure                          Release 3.0 (r38)            New layout of the mend
==============================  ===========================  ======================
Synthesized area (with macros)  1,987,236 um2                1,987,703 um2
Placed cell area                619,569 um2                  623,900 um2
Buffers for timing              11,925 (63,233 um2)          12,301 (66,479 um2)
Hold buffers                    1,414 (5,774 um2)            685 (2,934 um2)
Last global route overflow      0 after three anneal rounds  18 tracks on 18 edges
Setup at the ECO (flow)         +0.187 ns                    +0.190 ns
==============================  ===========================  ======================

The area goal is 620,000 um2 and the last global route must have no overflow, so the layout was not kept.

The ECO
-------

The mend needs six cells, so it goes in as an ECO on release 3.0's routed database (commit d154e6c). The
base stages run this tree's flow on release 3.0's RTL and constraints from its commit, and the base's routed
ECO equals release 3.0's final DEF (sha256 4cf7cbc50daf..., ``make release30-check``). ``flow/flush_eco.tcl``:

- replaces flush_second's one load, the inverter that gives the flush, by an or2b that gives
  flush | flush_held, so that every reader of the flush takes the held flush as the RTL does;
- adds the held flop (sdfrtp_1, named ``u_seq.flush_held$_DFF_PP0_`` as synthesis names it) and its
  next-state decode (xor2, a21bo, mux2 and and3b on the state register and config_waiting);
- puts the flop on chain 3 ahead of config_waiting, and gives u_track.hop[0]'s scan input flush_second
  directly, since the chain passed through the replaced inverter and one more (same polarity);
- legalizes the new cells alone, routes incrementally and repairs on extracted wires as the routed ECO does.

The first try stopped in the chain trace (``scan chain 5 ends at flush_second after 126 flops``), which
found the scan path through the inverter; the second routed. Sign-off then failed to read the netlist, since
the ECO's nets had its cells' names (``Cannot add cell `\eco_flush_held_next' because a signal with the same
name was already created``); the nets were renamed. From the ECO's log::

    flush ECO: 6 cells added, 1 removed
    scan stitch: chain 3 on clk_core  1262 flops
    route overflow: flush ECO, before detailed routing: 0 tracks on 0 gcell edges
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 54 hold buffers.
    after the flush ECO: func_slow    setup WNS   0.172 TNS     0.000 (0)  hold WNS   0.493 TNS     0.000 (0)
    after the flush ECO: func_fast    setup WNS   4.106 TNS     0.000 (0)  hold WNS   0.116 TNS     0.000 (0)

Checks on the working tree's ECO layout, before the release run:

- The equivalence checker proved the ECO's netlist equal to the mended RTL (``Verdict: EQUIVALENT (exit 0)``,
  registers free, scan_en held at 0); this was the netlist before the nets were renamed.
- Sign-off (``--only`` runs): electrical, slack (setup +0.167 ns, hold +0.113 ns), clocks, constrained,
  exceptions, size, structure, grid, macros, antenna, crossings, placement, equiv, power, routing, ir and rtl
  passed; frozen could not run without release 2.1's rebuilt DEF, which only the release run builds.
- Own checks: release30-check and its bad input, check-overflow (all three judged routes without overflow),
  check-floorplan-final (chains of 1,261/1,261/1,260/1,262/1,260/1,261/654/653), check-clocks, the scan flush
  of all eight chains, and equiv-release (179 register words differ from release 1.1 on the twelve locked
  vector sets, each with its reason, and no output port; the held flush's register is left out, release
  1.1 has none) passed.
- Placed cell area 619,878 um2 against 620,000; 15,302 buffers for timing and limits against 10,000, which
  stays open.

Not done: a crosstalk analysis of the rerouted nets (sign-off has none), and gate-level runs of the new
vector set outside sign-off's own.
