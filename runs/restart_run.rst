Restarted make signoff
======================

``make signoff`` keeps every stage's result in the build folder, and each stage is rebuilt only when the stage before it is newer or when the checksums of its own inputs change. A second ``make signoff`` on the same build folder after a stop therefore goes on from the first stage that did not finish. The step logs in ``build/signoff_all`` are written afresh, the mutant proofs run again (about 2 minutes), and a signoff step runs again whole. From commit f8df7a5 the top's stages are result files with stamps as well. Before it, as in the run below, the top's flow ran again from its clock tree.

We showed it once on a fresh clone of commit 9f74d19 (release 1.0) on an empty build folder, pinned as ``scripts/signoff_all.mk`` lays out (CPUs 0-11 for the flow, 12-14 beside it), on 2026-12-25 (UTC):

- 02:36 ``make signoff`` started. At 03:04 it was stopped by hand 16 minutes into the bank's detailed route (``5_2_route``).
- 03:04 a second ``make signoff`` started on the same folder. ``bank_views`` began at ``5_2_route``, the stage that had not finished, and passed at 04:52. The detailed route took 37.5 minutes, the hold ECO with its three route sessions 68 minutes (two stopped on DRT-1231 on the same pins as in the closure run), and the final report, GDS and the three views 2 minutes.
- 04:52 to 05:15 ``bank_signoff`` gave **SIGNOFF PASS** at ``rob_bank`` with the closure run's figures: setup +67.3 ps, hold +12.8 ps, power 50.3 mW, 22,022 cells at synthesis, and ``record`` 48 of 48, so no recorded figure moved.
- ``top_flow`` was stopped by hand when it began, to free its CPUs for the release 1.1 runs, so the top's signoff, the views and the own checks of this run were not reached.

The stop cost the 16 minutes of detailed route that were done again, and the bank took 136 minutes of wall time against 116 in the closure run.
