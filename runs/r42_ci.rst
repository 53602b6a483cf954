r42: continuous integration of commit 3b1e7b2
=============================================

``.ci/run`` ran on a clean clone of commit 3b1e7b2 with an empty HOME and passed (exit 0) in 28 minutes,
beside the release run r41: the model against its second implementation (and the perturbed one failing),
sign-off's lock, design, bench, coverage and mutant checks, release 3.0's base to placement with the
floorplan and spare checks, the equivalence of the synthesized netlist and of the flush ECO's netlist with
the RTL (``Verdict: EQUIVALENT (exit 0)``, which needs the base routed and the ECO applied), the release
comparison (179 register words with their reasons, no output port), the four-state reset check and the early
sign-off run.

An earlier try on commit edd4223 (run beside the same release run) failed: the ECO netlist's proof ran out
of its 25 minutes with 39 points undecided (``Verdict: INCONCLUSIVE (exit 2)``). Commit 3b1e7b2 gives it an
hour; alone on the machine it took about 11 minutes.
