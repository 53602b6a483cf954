r39: continuous integration of the commit that documents release 3.0
=====================================================================

``.ci/run`` ran on a clean clone of commit 3e6f13a with an empty HOME and a build folder of its own
(started 02:31:46, finished 02:35:37 by its own lines) and exited 0. It ran ``make ci``: the model against
the second implementation of the pilot reference (4,736 pilot symbols agree, and the perturbed
implementation fails as it must), the bench with coverage and mutants, synthesis and placement with the
floorplan, scan and spare checks, the equivalence of the synthesized and placed netlists with the RTL and
the registers that differ from release 1.1, the four-state reset check and the early sign-off run on the
placed design. Sign-off's lock check was not applicable there, since the clone stood without the locked
limits beside it; it passed in the release run r38.

Commit 3e6f13a and the commit of this record change only README.md, runs/ and doc/ against commit bfa2e8e,
whose release run is r38, so no build input differs.
