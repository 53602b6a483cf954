r37: the last overflow annealed away, and the release run of commit 8523c4b
==========================================================================

Run r36 signed off commit a687c54 with two targets open: the flow's buffers (15,358 against 10,000) and 13
tracks of overflow at the global-route stage's last route before detailed routing, all on horizontal
edges under the notch's south edge (x 1,559 to 1,808 um, y 800 to 884 um). A density cap there made it
worse (X23, X24 of r34). Three trials on commit a687c54, each in a build folder and work tree of its own,
then let the placer's annealing (``improve_placement``: wire length, timing and room for routes, with the
cells kept legal) work on the global-route stage's placement, and two layouts of the product flow in the
working tree were each checked before the commit.

=====  ===========================================  ============  =============  ===========  ===============
Trial  Change against a687c54                       Last GR       Final um2      Setup after  clk_core /
                                                    overflow                     ECO (flow)   clk_fft spread
=====  ===========================================  ============  =============  ===========  ===============
r36    none                                         13 tracks     618,824        +0.166       0.197 / 0.184
X25    annealing after the stage's repairs          4 tracks      not run        n/a          n/a
X26    X25, and again after the diodes              2 tracks      617,513        +0.155       0.204 / 0.136
X27    X26, and while the last route overflows,     0             619,552        +0.182       0.196 / 0.201
       again with the moved nets routed, three
       rounds at most
=====  ===========================================  ============  =============  ===========  ===============

X27's layout, rebuilt exactly in the working tree at 8 threads (sha256 8ec6cd2d5504...), failed sign-off's
slew check on one net near the west edge, where the scan enable and test mode pins are: ``rebuffer1128/Y``
(inv_1) to ``rebuffer409/A`` at 0.536 ns against 0.5. The flow's timing holds the scan enable and test mode
trees constant and reads no slew on them, as on tie nets (r35), so the area recovery could size their cells
down on an infinite slack, and the annealing could move them freely. Three changes followed, each on a layout
of its own:

- The area recovery leaves cells without a finite slack at their size. On that layout the ECO's root trim
  added a cell that took clk_core's mean insertion from -0.094 to +0.071 ns of release 1.1's, over the
  0.07 ns limit of the clock check.
- The routed ECO also sizes the cells of each clock's root chain to the size that brings the mean nearest
  the aim: clk_core +0.025 ns. Sign-off's slew check then failed on another net of the scan enable tree
  (traced from the port): two of the placer's inverters 190 um apart, ``rebuffer399/Y`` to
  ``rebuffer401/A`` at 0.576 ns.
- The annealing holds the 1,259 cells on constant nets (the scan enable and test mode trees, tie cells and
  the buffers behind them) where they stand.

On that layout the last global route before detailed routing had no overflow after the third round
(4, 3 and 2 tracks before the rounds), the placed cell area was 619,529 um2, the clock check passed
(clk_core +0.009 ns and 0.207 ns of spread at ss), and ``signoff run --only electrical,slack`` passed (19 of
19 and 48 of 48, setup +0.187 ns, hold +0.110 ns). That is commit 8523c4b.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 8523c4b, from a clean clone with an empty build folder
and HOME and the locked limits beside it, took 32 minutes; its final DEF equals the working tree's
(sha256 13cddfb5ed69...). It ended::

    FAIL  clocks       14 of 16 items passed, 197 s
            fail slew/func/tt_025C_1v80: 175.16 ps (at most 150), g_lane[1].u_lane.term_q_9[10]$_DFF_P_/CLK; 47 of 8919 pins over
            fail slew/shift/tt_025C_1v80: 175.16 ps (at most 150), ...
    SIGNOFF FAIL pdsch_rx (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
    signoff: failed: sign-off

Every other check of sign-off passed, and every own check passed on the layout and failed on its bad
input but the buffer count: the overflow check passed for the first time in release 3.0 (no overflow at
the global-route stage's last route or at the routed ECO's), and so did the power report (sign-off's
power_mw 62.21 mW); the placed cell area was 619,529 um2. The 47 pins hang on ``clkbuf_leaf_1__00537_`` and
``clkbuf_leaf_0__00537_`` (the first with 272 pins on its net), behind one lane's clock gate, which the
evening of the trees had sized from clkbuf_16 to clkbuf_8 to narrow the spread; the evening judged the
spread alone, and the flow times ss and ff only. Commit bfa2e8e keeps no change of the evening that leaves a register clock pin with
a slower edge than the tree's worst before it (0.232 ns at ss for clk_core); on its layout sign-off's
clock, electrical and slack checks passed (16 of 16, 19 of 19 and 48 of 48), and run r38 is its release
run.
