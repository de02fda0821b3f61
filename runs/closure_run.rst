Closure run
===========

The closure run is one ``make signoff`` from a fresh clone of commit 7ef7db5, on an empty build folder, with the steps side by side as ``scripts/signoff_all.mk`` lays them out, within 15 threads. It started at 06:50 and ended at 12:22 (UTC, 2026-12-24), after 331 minutes, with exit status 0. Both levels give **SIGNOFF PASS**, and every own check and every bad input passes.

Commit 7ef7db5 differs from the eighth run's flow in one setting that changes the layout: the top places ``TAPCELL_ASAP7_75t_R``, the bank's tap cell, in place of ``TAPCELL_ASAP7_75t_L`` (section Wells). The hand-off views of the top, the flat timing by interface class, the latency table, the hold buffer report, the power estimate and the top's release run were added after the run started. They ran on its final databases from later commits (section Later steps).

Steps
-----

From ``build/signoff_all/summary.txt``. CPUs are the ones that the step was pinned to.

.. list-table::
   :header-rows: 1

   * - step
     - CPUs
     - start
     - end
     - minutes
     - result
   * - ``mutant_proofs``
     - 12-14
     - 06:50
     - 06:54
     - 4
     - pass
   * - ``mutant_proofs_bad``
     - 12-14
     - 06:54
     - 06:54
     - 0
     - pass
   * - ``bank_views``: ``rob_bank`` to GDS, then its three Liberty corners side by side
     - 0-11
     - 06:50
     - 08:46
     - 116
     - pass
   * - ``bank_signoff`` (``-j 3``)
     - 12-14
     - 08:46
     - 09:08
     - 21
     - SIGNOFF PASS
   * - ``top_flow``: ``rob_top`` from synthesis to GDS
     - 0-11
     - 08:46
     - 11:50
     - 184
     - pass
   * - ``top_views``: signoff's parasitics group alone at the top, for the own checks
     - 12-14
     - 11:50
     - 11:53
     - 3
     - pass
   * - ``top_signoff`` (``-j 8``)
     - 0-11
     - 11:50
     - 12:22
     - 31
     - SIGNOFF PASS
   * - ``checks``
     - 12-14
     - 11:53
     - 12:04
     - 12
     - pass
   * - ``checks_bad``
     - 12-14
     - 12:04
     - 12:11
     - 7
     - pass

Inside ``bank_views``: synthesis to the clock tree 06:50 to 06:58, global route to 07:01, detailed route 07:01 to 07:43 (42 minutes), the hold ECO's repair at 07:44, its route sessions 07:44 to 08:44, fill, GDS and the three Liberty views to 08:46. Inside ``top_flow``: synthesis to placement 08:46 to 08:55, the clock tree to 08:58, global route to 09:09, detailed route 09:09 to 09:52 (43 minutes), the first ECO round 09:53 to 11:15 (three route sessions), the second 11:15 to 11:45, fill, the final report and GDS to 11:50.

The longest chain is ``bank_views``, ``top_flow`` and ``top_signoff``: 331 minutes. Without the four route sessions that stopped with DRT-1231 (below), it would have taken about 250. The router's own count of peak memory was 25.6 GB, in the top's third ECO route session.

Verdicts
--------

``runs/rob_bank_signoff.txt`` and ``runs/rob_top_signoff.txt`` hold both whole signoff runs as printed, and the timing, drop, clock, layout, power, routing and goal items of their reports.

- ``rob_bank``: **SIGNOFF PASS**, 29 groups passed; not applicable: frozen, antenna, rebuilt, levels, faults. Setup +67.3 ps at SS (``queue_pop`` into the output queue), hold +12.8 ps at FF, clock skew 41.7 ps, drop 0.84% on VDD and 0.78% on VSS, power 50.3 mW, 25,951 placed cells, 0 router and 0 DRC violations, outline 7,446.9 um\ :sup:`2` against the goal of at most 7,450. ``record`` passes 40 of 40, so no recorded figure moved.
- ``rob_top``: **SIGNOFF PASS**, 30 groups passed; not applicable: frozen, antenna, rebuilt, faults. Setup +29.9 ps at SS (from ``u_bank4/queue_wave0[3]`` into the return arbiter), hold +10.6 ps at FF, port skew 19.2 ps on ``core_clk``, clock slew 52.5 ps, drop 1.64% on VDD and 1.68% on VSS, power 430.8 mW, 41,371 placed cells of its own, 0 router and 0 DRC violations, outline 107,031 um\ :sup:`2` against the goal of at most 107,100. ``record`` passes 41 of 41.

``runs/signoff.csv`` was not recorded again: no figure moved. The bench's count of returns per bank was recorded afterwards (commit 12fb38e) from a bench run alone, because the closure commit's bench did not print it.

Own checks
----------

``runs/rob_top_checks.txt`` holds ``make -k checks`` and ``make -k checks-bad`` as printed. On the final views of both levels, flat timing passes in both modes at SS and FF (setup +35.8 ps at SS in ``func``, hold +8.7 ps at FF), clock insertion lies between 449.8 and 513.8 ps at SS over all 50,721 flop and SRAM clock pins (skew 64.0 ps, 57.8 ps at FF), the scan shift passes through the bank's four chains and the top's ten, the four-state simulation passes, SLVT is 0% at both levels, and the well tap check (then still the stand-in for signoff's well item) passes. Each bad input fails its check for the expected reason.

Wells
-----

In the eighth run signoff's well item failed at the top with 1,976 n-wells without a tap, all inside the banks. The bank's flow takes RVT first and places ``TAPCELL_ASAP7_75t_R``. The top's flow took LVT first and placed ``TAPCELL_ASAP7_75t_L``. The item takes as taps the tap masters that the level's own database places, so the banks' taps were not recognised at the top. The top now places the bank's tap master, with its primary threshold flavour and synthesis unchanged. Both tap cells have the same footprint. In this run the top's ``lvs`` group passes all seven items, ``wells`` included ("0 n-wells reach no tap"), and the ``tool:`` row was removed from ``signoff/pending``. The project's own well tap check was removed after this run (design review, row F-1).

Hold ECO route sessions and DRT-1231
------------------------------------

Each ECO routes the nets that it changed in an incremental detailed route that keeps every other wire (``flow/common/eco_route.tcl``). A session that stops with DRT-1231 names a pin. The next session also removes that pin's net's wires, and routes again (``flow/common/eco_route.mk``).

::

    bank, hold ECO (202 repairs of 974 endpoints under its 15 ps hold margin, with 1,009 BUFx2)
      try 1  07:44 to 07:59  [ERROR DRT-1231] Pin u_entries.g_entry\[24\].lanes\[9\]$_DFF_P_/SI does not have access point
      try 2  07:59 to 08:16  [ERROR DRT-1231] Pin u_queue.above_payload\[90\]$_DFF_P_/SI does not have access point
      try 3  08:16 to 08:44  routed, 0 violations; setup +70.66 ps, hold +12.80 ps on its own extraction
    top, first ECO round (721 cells new, resized or moved; 2,726 nets routed again)
      try 1  09:55 to 10:17  [ERROR DRT-1231] Pin u_alloc_stage/free\[48\]$_SDFF_PN1_/SE does not have access point
      try 2  10:17 to 10:42  [ERROR DRT-1231] Pin u_alloc_buffer/out_data\[5\]$_DFFE_PP_/D does not have access point
      try 3  10:42 to 11:15  routed, 0 violations; setup +30.37 ps, hold +8.11 ps
    top, second ECO round (73 cells; 264 nets)
      try 1  11:17 to 11:45  routed, 0 violations; setup +29.85 ps, hold +10.56 ps

The stops came on the same pins as in the eighth run, whose flow differs only in the top's tap cell; runs repeat exactly at a fixed thread count. Every stop came at the start of the router's second search-and-repair pass (its third iteration), after the first two had run through.

We traced the stops in the databases, the bank's in full and the top's for their distance to the ECO's changes:

- Neither net was touched by the ECO. ``net5537`` (a hold buffer of the clock tree stage into ``lanes[9]/SI``) and ``_01158_`` (four pins) kept their wires into the route session, and neither instance was moved or resized. The flow's own rule, which routes again the nets of every cell that abuts a changed one in its row, did not reach them. The nearest new cell lies 0.31 um from ``lanes[9]`` (in the next row) and 1.16 um from ``above_payload[90]``. At the top it lies 4.08 um from ``free[48]`` and 0.60 um from ``out_data[5]``, so nearness to a change does not explain the stops, and a wider neighbour rule would not be a well-founded fix.
- Each pin's stored access point is the same in the routed database, in the ECO's placed database and in the routed result (``{495 153 M2}`` and ``{513 117 M1}``).
- ``pin_access`` alone on the ECO's placed database (M2 to M6) gives both pins the same access points as on the original placement, so the pins have access.
- When the next session removes that net's wires, the router routes it in its first pass, and the session goes on to the next stop or to the end.

So the stop lies in the router's incremental mode, when it rips up a net that it read with its wires, and not in our placement or pin access. signoff's closing notes (``signoff help closing``, section asap7 at 20,000 cells and more) describe the same stop on nets that were not touched, and the same remedy: remove those nets' wires and route again. That is what the flow does. The router's source is not on this machine, so the cause inside it was not traced further, and the stop is **not fixed**: each stop still costs a session (about 15 minutes at the bank, 25 at the top). The number of tries was not changed. A whole route from the guides would read no wires, but at the top the sixth run's whole route of the first round lost 65 ps against its estimates, so the flow keeps the incremental route.

Later steps
-----------

On the closure run's final databases, from later commits, in a clone whose build folder is the closure run's:

- ``make views`` (commit 79efed0): the top's hand-off views, with each of the 16 reads of both levels' views passing (187 checks; ``runs/views_read.txt``).
- ``signoff run signoff/rob_top.toml --only bench,gatesim`` (commit 79efed0, out ``build/signoff/rob_top_latency``): the RTL bench and the gate-level run on the final ``rob_top`` netlist, from which ``make latency-table`` wrote ``runs/latency_table.rst``. Every bank has a release-to-return latency of 6 cycles, mean and maximum, in both.
- ``make flat-interfaces`` and ``make budget-tables``: ``runs/flat_interfaces.rst``.
- ``make hold-buffers`` and ``make power-estimate``: the figures in the specification (sections SRAM read timing and Power).
- ``signoff run --release`` at both levels (section Release runs).

Release runs
------------

``signoff run --release`` on the closure run's final views, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - output folder
     - minutes
     - verdict
   * - ``rob_bank``
     - 12fb38e
     - ``build/signoff/rob_bank_release``
     - 21
     - SIGNOFF PASS, 29 groups passed, ``record`` 48 of 48
   * - ``rob_top``
     - 79efed0
     - ``build/signoff/rob_top_release``
     - 35
     - SIGNOFF PASS, 30 groups passed, ``record`` 49 of 49

Between 7ef7db5 and these commits no RTL, constraint or flow setting that shapes the layout changed. The bench prints each bank's count of returns, which the ``record`` items now include. As in every signoff run, the ``drc`` group ran the deck on a sample of 10 um windows (36 of the bank's 91, 223 of the top's 1,113), and the top's ``equiv`` group rests 4 of its 21,228 compare points (APB request address bits) on 20,000 random cycles rather than a proof.

Found after the run
-------------------

A second draw of signoff's sampled DRC (``--seed 3``) on this run's top GDS found two M6.W.3 markers at the edges of the ``core_clk`` pin, which is 0.064 um tall. The closure run and the release run had not drawn that window. The routed pin is now cut to one M6 track by a scripted stage after the second ECO round (``make top-clock-pin``), and the top was signed off again on the result (runs/clock_pin_drc.rst).
