r22: first release run of 2.0, stopped by sign-off's RTL reader
=================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on commit 755e78f, in a clean clone with an empty
build folder and an empty home folder. It rebuilt release 1.1 from commit e223171 (its final DEF
equal to run r18's, sha256 20d7e623...), built release 2.0 to the merged GDS and ran the whole
sign-off::

  SIGNOFF FAIL pdsch_rx (not signed off): 28 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults, record

Every check but one passed, the frozen comparison with release 1.1's DEF among them (4 of 4: ports,
pins, pin order, outline), with power_mw 66.4 mW against the goal of 70 mW. The rtl check could not
read the RTL::

  ERROR rtl          0 of 1 items passed, 804 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/elem_seq.sv:366: ERROR: syntax error, unexpected '@'

The reader took out_stream's unpacked ``entry`` array, which each entry's own process writes on the
entry's gated clock, for a memory with sixteen write ports, which no cell implements; its second
reader stops at the concurrent assertions, which release 1.1 also holds. The same reading script run
on the RTL with ``entry`` as a packed array finds no memory (commit 811e115). The bench passes on it
unchanged, and synthesis gives the same cells with the entries' registers named ``entry[0]`` to
``entry[1039]``, so the placement moved slightly and the spare record was written again (commit
9975654). The release run of that commit is r23.

The project's own checks after the sign-off ran on this layout: the floorplan and scan targets, the
clock check (clk_core's mean insertion +0.048 ns at ss and +0.007 ns at ff against release 1.1's, spread
0.251 ns), the four-state reset, the cells that drive nothing, the feed points, the spare record, the
equivalence of the synthesized netlist (EQUIVALENT, registers free, certificate accepted) and the
registers that differ from release 1.1 passed, and each failed on its bad input. The power report
failed as the plan's bar asks, at 32.94 mW outside the macros against 31.5 mW (sign-off's power_mw
66.4 mW), and is listed open in ``signoff/pending``.
