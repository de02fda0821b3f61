Reset mend layout run
=====================

The layout run for the bank reset mend: each bank's logic is reset from its ``rst_n`` pin itself, so that it is in reset at the first edge at which the pin is low (Digenite-ROB specification, section Core reset), and the top's constraints time the reset assertion through the asynchronous clears (section RESETS of ``constraints/rob_top.func.sdc``). It ran as the steps of ``make signoff`` (``scripts/signoff_all.mk``) on an empty build folder, at 12 threads for the flows, in two invocations of that file:

- ``bank_views``, ``mutant_proofs`` and ``mutant_proofs_bad`` from 00:16 (UTC, 2026-12-26) at commit 3ed9527, while the top's constraints were being mended;
- every step (``summary``, with ``SIGNOFF_RECORD=--record``) from 03:54 at commit f3fb4a4, whose bank inputs are those of 3ed9527, so its ``bank_views`` step found the bank built and passed at once.

The session that ran it ended at its time limit before the top was routed, and a second session (below) routed the top but did not finish its first ECO round: the top's final layout, its signoff, the views and the own checks on it did not run.

Top constraints before the run
------------------------------

The first try of the top's flow on these constraints (a run that was lost with its machine, so no file of it is kept) stopped improving at the clock tree with -3970.8 ps at ``apb_pready``. Read in sta on the top's CI synthesis netlist (``make top-synth-ci``) at SS, the path ran from ``apb_rst_n`` through the clear of the APB reset synchronizer ``u_reset_control/u_apb_sync`` and the output's reset gate to ``apb_pready`` (144.7 ps), under the one-period bound from the reset ports, from which the output's 5,000 ps budget is subtracted: a required time of -3,824 ps. The timer had left such paths out before the clear arcs were turned on. A bound of 1,176 + 5,000 ps to the APB outputs (commit 3016a02) broke the limits' longest maximum delay (1.176 ns, CI's early signoff failed ``sdc``), so the APB reset's bound now ends at the registers and its path to the two outputs is untimed (commit 313df20, listed in the README). On the same netlist the path from ``core_rst_n`` to each ``u_bankN/rst_n`` is timed: 266.8 ps against 1,176 ps (243.4 ps to ``u_bank0``). Early signoff on that netlist then passed ``constrained``, ``exceptions`` and ``sdc``.

Bank
----

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - result
   * - synthesis to clock tree
     - 00:16
     - 00:31
     - 22,145 cells synthesized
   * - global route
     - 00:31
     - 00:35
     -
   * - detailed route
     - 00:35
     - 02:33
     - 118 minutes
   * - hold ECO: repair on extracted wires
     - 02:33
     - 02:35
     - setup +2.00 ps, hold +14.76 ps before it; 2 endpoints, 2 hold buffers
   * - hold ECO: first route session
     - 02:35
     - 03:06
     - stopped with DRT-1231 at ``u_entries.g_entry[12].lanes[19]`` D, a pin that the ECO did not touch
   * - hold ECO: second route session
     - 03:06
     - 03:50
     - 0 violations
   * - fill, final report, GDS, three Liberty views
     - 03:50
     - 03:54
     - final report: setup +2.04 ps, hold +10.79 ps
   * - ``bank_signoff`` (``-j 3``, CPUs 12-14, ``--record``)
     - 03:57
     - 04:36
     - **SIGNOFF PASS**, 28 checks: setup +10.9 ps at SS, hold +6.8 ps at FF, 50.2 mW, 26,804 placed cells (runs/rob_bank_reset_mend_signoff.txt, runs/rob_bank_reset_mend.png)

The bank's flow took 218 minutes against 116 in the closure run on the same flow settings; its detailed route alone took 118 minutes against 42. The route's first iterations took 15 to 20 minutes each at about ten threads busy (the router's cpu time against its elapsed time).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - result
   * - synthesis to placement
     - 03:54
     - 04:12
     -
   * - clock tree, after repair
     - 04:12
     - 04:19
     - setup +0.66 ps on the bank's budget view, hold +9.95 ps
   * - global route, after repair
     - 04:19
     - 04:35
     - setup -3.01 ps (TNS -4.91 ps), hold +10.0 ps, no overflow

The detailed route started at 04:35 and was under way when the session ended, so the top has no routed layout from this run.

Second session: the top's route
-------------------------------

The build folder survived, and a second session went on with ``make -k -j 4 -f scripts/signoff_all.mk summary SIGNOFF_RECORD=--record`` from 06:12 (UTC, 2026-12-26) at commit 3e6b4b7, whose bank and top inputs are those of f3fb4a4. The bank's steps found their results in place, ``bank_signoff`` ran whole again (06:15 to 06:59, SIGNOFF PASS with the same figures, ``runs/signoff.csv`` unchanged by ``--record``), and the top's flow went on from its unfinished stage, the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - result
   * - detailed route
     - 06:12
     - 07:53
     - 101 minutes, 0 violations after 8 iterations (19,898 after the first), 1,247,450 um of wire
   * - fill, extraction (``5_3_fillcell.spef``)
     - 07:53
     - 07:55
     -
   * - first ECO round: repair on the extracted wires
     - 07:55
     - 07:59
     - before it setup -48.74 ps (TNS -1,144.28 ps) on the bank's budget view, hold +2.71 ps; after it +45.04 ps and +12.01 ps on estimates: 16 bank outputs buffered at their pins, 396 hold buffers, 863 cells new, resized or moved, 3,142 nets to route again
   * - first ECO round: route session 1
     - 07:59
     - 08:57
     - stopped with DRT-1231 at ``u_return_crossbar/ret_dest[13]`` SE at the start of the router's third iteration (16,230 violations after the first, 1,007 after the second)
   * - first ECO round: route session 2
     - 08:57
     - 09:55
     - stopped with DRT-1231 at ``u_fill_crossbar/issue_data[119]`` D, again at the start of the third iteration
   * - first ECO round: route session 3
     - 09:55
     - 11:06
     - stopped with DRT-1231 at ``u_miss_buffer/data[193]`` D, in the third iteration at 90% (1,016 violations after the second, 483 at that point)
   * - first ECO round: route session 4
     - 11:06
     - 
     - under way with the three pins' nets routed again when the session had to land; stopped at the session's end

The worst setup endpoints on the routed top before the ECO (OpenROAD's timer on ``5_3_fillcell.odb`` with its extraction and the bank's budget view, SS) were the bank fill inputs (``u_bank4/fill_data[125]`` -48.7 ps, ``u_bank0/fill_data[125]`` -35.7 ps) and the centre allocation buffer's ``out_data`` registers (-28.3 ps and better), which the round repairs. On the same extraction the reset's bounded paths had room: ``core_rst_n`` to ``ret1_valid`` +27.6 ps, to ``ret0_valid`` +50.8 ps, to ``alloc_ready`` +57.8 ps (top alone, the port budgets counted); flat timing into the banks' registers was not run on it.

None of the stopped pins lies on a net that the ECO changed, and each had one preferred access point in ``5_4_eco_placed.odb`` as in ``5_3_fillcell.odb`` (the 1,359 pins without one there all lie on new, resized or moved cells); of the first two pins' cells, the first has no changed cell within 2 um and the second a hold buffer two rows away. Each stop cost a whole session of about 58 minutes on this machine, since the router's first two iterations covered the whole top (16,230 violations after the first), against about 25 minutes a session in the closure run. The cause inside the router was not found.

So the top of this run has a detailed route with no violation (``5_3_fillcell.odb``) and the first ECO round's repair, but no ECO route, no final layout, no signoff, no views and no own checks. ``make signoff``'s loop of route sessions starts at its first try and empties its list of stopped pins, so a restart would repeat the three stops; ``make -f flow/top.mk top-eco-resume`` (commit 97dccfa) goes on at the fourth try with the three pins listed, and ``make signoff`` then continues from the routed first round.

Flat timing by interface class at the top's global route
---------------------------------------------------------

``make flat-interfaces-stage`` (``INTERFACE_STAGE`` = ``5_1_grt``, the ``func`` mode at SS and FF, CPUs 12-14) on the top's global-route database with its wire estimates and the signed-off bank above. The check fails a negative margin of a bank class on its worst flat path and at each instance.

- SS: ``FLAT INTERFACES PASS func SS``, 9 residuals flagged. Worst bank-class margins: ``error_report`` hold +13.1 ps at ``u_bank6``, ``queue_report`` setup +23.3 ps at ``u_bank7``, ``bank_scan_in`` hold +32.1 ps.
- FF: ``FLAT INTERFACES FAIL func FF: 1 item(s)``, 6 flagged. The failure is the top class ``allocation_in`` in hold: -2.3 ps flat from ``alloc_dest[2]`` to ``u_alloc_buffer/spare_data[35]`` D, on the wire estimates, which the top's ECO rounds on extracted wires repair. Every bank class has a margin of at least 0 at every instance: worst ``error_report`` hold +15.8 ps at ``u_bank6``, ``bank_scan_in`` hold +17.5 ps.

The reset assertion is timed in the flat run: the worst ``bank_control`` setup path is ``core_rst_n`` to ``u_bank3/u_picker.ready_state[14]`` D, +1.4 ps at SS under the one-period bound. The same reset's gating is the worst setup path of the west and east port outputs: ``alloc_ready`` +9.3 ps, ``ret0_valid`` +4.1 ps, ``fill0_ready`` +3.2 ps, ``miss_valid`` +3.8 ps (each counting its port budget). These margins are thin, and only the routed top will settle them. The top's global-route repair ended with its worst endpoint at ``alloc_ready``.

The check was also run on a bad input at the same stage: the bank alone timed on its ``func`` constraints with the registered inputs' budget cut from 700 to 200 ps (as ``make flat-interfaces-budget-bad`` makes them), then the flat run at SS (``scripts/flat_interfaces_bank.tcl`` with ``FLAT_BANK_SDC``, then ``scripts/flat_interfaces.tcl``, the stage's views as the top). It gave ``FLAT INTERFACES FAIL func SS: 32 item(s)``, every one a negative margin: ``bank_allocation`` and ``bank_fill`` on their worst paths and at all eight instances (down to -446.8 ps at ``u_bank3`` and -440.4 ps at ``u_bank0``), ``release_vector`` and ``grant_vector`` at seven items each. ``make flat-interfaces-budget-bad`` itself, which reads the sign-off run's final top, has not run, since the top has no final layout.

runs/rob_top_reset_mend_grt.png is the top's global-route database (``make -f flow/top.mk top-picture`` on ``5_1_grt.odb``): the eight bank outlines in two rows and the top's cells in the band between them, with two dense clusters, one west of the band's centre and one at its east end; which units they are was not read from the database.

Third session: the ECO rounds, the final top and sign-off
----------------------------------------------------------

The build folder of the second session was kept. On 2026-12-26 from 13:06 UTC, at 12 threads on CPUs 0-11:

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - result
   * - first ECO round: route session 4 (``make -f flow/top.mk top-eco-resume``, commit a2a4507, with the three stopped pins' nets routed again)
     - 13:06
     - 14:27
     - routed: 0 violations after 7 iterations (16,241 after the first, 1,010 after the second); on its extraction setup -22.02 ps (TNS -181.15 ps) on the bank's budget view, hold +9.48 ps
   * - ``make -k -j 4 -f scripts/signoff_all.mk summary SIGNOFF_RECORD=--record`` at commit a2a4507: second ECO round's repair
     - 14:27
     - 14:29
     - stopped with EST-0104 (inconsistent parasitics state) in ``repair_design``, after the round had taken out two stacked buffers at bank outputs; the run was stopped
   * - the same steps again at commit 339cf8e, which sets the parasitics again after that removal (the first round took out none, so its steps are unchanged, and its stages were kept): second ECO round's repair
     - 14:33
     - 14:38
     - before it -22.02 ps and +9.48 ps; after it +45.11 ps and +12.02 ps on estimates: 2 stacked buffers taken out, 161 cells new, resized or moved, 631 nets to route again
   * - second ECO round: route session 1
     - 14:38
     - 15:38
     - routed at the first try: 0 violations after 5 iterations (4,424 after the first), 53 minutes of detailed route; on its extraction -16.70 ps (TNS -88.88 ps) on the budget view, +11.71 ps hold
   * - fill, final report, GDS with the banks merged
     - 15:38
     - 15:49
     -
   * - ``top_views``, ``views``
     - 15:49
     - 16:02
     - the top's views written; ``VIEWS PASS: 207 checks in 16 reads``
   * - ``top_signoff``
     - 15:49
     - 16:56
     - **SIGNOFF FAIL** on ``electrical`` alone; 28 groups pass (runs/rob_top_reset_mend_signoff.txt)
   * - ``checks``
     - 15:58
     - 16:40
     - failed on ``flat-interfaces`` in the ``shift`` mode; ``flat-timing`` was skipped (below)

While route session 4 ran, OpenROAD's ``pin_access`` was run alone on ``5_4_eco_placed.odb`` (CPUs 12-14, the flow's routing layers) to test one explanation of the DRT-1231 stops: that access points computed again beside the ECO's new cells no longer meet the old wires of untouched nets. It changed the preferred access point of none of the pins on wired nets, the three stopped pins among them, so the test did not support that explanation, and the cause inside the router is still not found.

Beside them on CPUs 12-14, ``bank_signoff`` ran whole from 14:36 to 15:18 and gave SIGNOFF PASS with the same figures as before (setup +10.9 ps at SS, hold +6.8 ps at FF, 50.2 mW), and the mutant proofs and their bad inputs passed.

The top's signoff figures (``--record`` wrote them into runs/signoff.csv): setup +19.5 ps at SS and hold +11.6 ps at FF in ``func``, shift setup +326.0 ps at SS; 432.4 mW; static drop 1.67%; 0 router violations and ``drc`` passed on its sample of 223 of the 1,113 windows; mutants 29 of 30 caught and 20 of 20 in control logic; 47,244 placed cells at 61.8%. The one failed group, ``electrical``, has 30 bank output pins over the bank view's 10 fF limit at SS and TT and 32 at FF, in both modes: worst ``u_bank2/head_lanes[22]`` 15.77 fF at SS (15.93 at FF) and ``u_bank0/head_data[252]`` 15.66 fF. Each is a ``head_data`` or ``head_lanes`` output whose net runs into the return crossbar to one buffer 13 to 39 um from the pin (two AO22 gates for two of them), read from ``6_final.odb``. OpenROAD's timer read the same 15.93 fF on ``u_bank2/head_lanes[22]`` before the first round's repair and after the second round's route: ``repair_design`` in both rounds left these nets as they were, and the rounds buffer a bank output at its pin only when its setup slack is under the margin. The miss is the pending row ``rob_top:electrical:capacitance/*``, added to signoff/pending during the run; ``signoff run signoff/rob_top.toml --only electrical`` on the same layout afterwards (17:03 to 17:10, CPUs 9-11, its own ``--out``) marks each of the six failed items with the row and lists the group as open. A buffer at each such pin, as the rounds place for late outputs, is the mend that the cause points to; it has not been written or run.

The own checks on the sign-off run's layouts (``make checks`` with the top's views of ``top_views``, CPUs 12-14):

- ``flat-interfaces``: ``FLAT INTERFACES PASS func SS: 11 flagged`` and ``PASS func FF: 7 flagged``; every bank class has a margin of at least 0 at every instance (worst at SS ``error_report`` hold +19.6 ps at ``u_bank6`` and ``queue_report`` setup +33.2 ps at ``u_bank4``; at FF ``grant_vector`` hold +15.4 ps at ``u_bank1``). In the ``shift`` mode it fails (``FLAT INTERFACES FAIL shift SS: 18 item(s)`` and ``shift FF: 18 item(s)``), every item a setup margin of ``bank_scan_in`` or ``bank_scan_out``: down to -365.7 and -481.5 ps at SS, -263.3 and -331.9 ps at FF, at all eight instances, as the budgets' construction gives.
- ``flat-timing`` did not run inside ``make checks``: it read the bank pin lists that ``flat-interfaces`` writes by naming that target as a prerequisite, so make skipped it when ``flat-interfaces`` failed. ``scripts/checks.mk`` now drops the prerequisite (``make checks`` lists ``flat-interfaces`` first and runs with ``-k``), and ``make flat-timing`` with the same views ran at 16:48 to 17:00 on CPUs 9-11: ``FLAT TIMING PASS`` in ``func`` and ``shift`` at SS and FF, setup +18.6 ps at SS (``u_alloc_stage/u_centre_buffer/out_data[95]`` to ``u_alloc_stage/bank_alloc_valid[6]``), hold +10.3 ps at FF (``alloc_line[1]`` to ``u_alloc_buffer/spare_data[44]``), shift setup +326.0 ps and hold +10.8 ps. This is the first flat run on extracted parasitics with the top's wire on the nets that cross into the banks.
- ``clock-tree``: insertion 446.0 to 511.0 ps at SS (skew 65.0 ps) and 286.0 to 343.0 ps at FF (57.0 ps) over 50,721 sinks; ``scan-shift``: 4 chains in the bank and 10 at the top shift; ``four-state``, ``reset-delay`` (112 trials at each of 0, 350 and 600 ps) and ``slvt-share`` (0.0% bank, 1.8% top) pass.
- ``make flat-interfaces-budget-bad`` on the same final top: ``FLAT INTERFACES FAIL func SS: 32 item(s)``, every one a negative margin (``bank_allocation`` and ``bank_fill`` on their worst paths and at each instance, ``release_vector`` and ``grant_vector`` at seven items each), down to -409.3 ps at ``u_bank3``. ``flat-timing-bad`` fails the 700 ps period (setup -457.4 ps). The ``checks_bad`` step (16:40 to 17:20) passed: each of its eight bad inputs was rejected (short period, cut budget, class that matches nothing, clock limit under the measured maximum, cut scan chain, unreset miss buffer, bank with a registered reset, SLVT netlist).

runs/rob_top_reset_mend.png is the final top from its GDS (``make -f flow/top.mk top-gds-picture``): the eight banks in two rows with their SRAM outlines along the outer edges, the band between them covered by wiring, denser upper-layer wires over the band's east end, and the pins on the west and east edges.
