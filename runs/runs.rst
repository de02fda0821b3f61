Runs
====

Every run that decided something, in order. Slack is the worst at SS for setup and at FF for hold, in ps; a dash means the stage did not measure it. Utilization is cells, taps and macros over the core after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - what it decided
   * - first synthesis
     - bank, 32 entries
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,448 um2 (26,029 cells)
     - the bank outline, 128.52 x 64.26 um at 54%
   * - first placement
     - bank, 32 entries
     - placement
     - -12.6
     - -26.6
     - -
     - -
     - -
     - 59%
     - the late ``queue_pop`` reaches the matrix OR trees; RTL fix
   * - release-loop fix, placement run 3
     - bank, 32 entries
     - placement
     - +82.7
     - 0
     - -
     - -
     - -
     - 24,691 cells synthesized
     - queue room out of the release loop
   * - ENTRIES synthesis sweep
     - bank
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 21,371 / 22,029 / 24,691 cells at 28 / 29 / 32
     - ``ENTRIES`` = 29, nearest 22,000 cells
   * - placement at 29 entries
     - bank, 29 entries
     - placement
     - +89.3
     - 0
     - -
     - -
     - -
     - 60% of 122.04 x 61.02 um
     - the 29-entry outline places and meets timing
   * - first pass to GDS (runs/rob_bank_first_pass.rst)
     - bank
     - GDS, hold ECO, signoff
     - +37.4
     - 0
     - +14.1
     - 0
     - 0
     - 66.4%, 25,951 placed cells
     - SIGNOFF PASS (runs/rob_bank_signoff.txt)
   * - first placement
     - top, stand-in bank views
     - placement
     - -224.9
     - -7,876
     - -
     - -
     - -
     - 64%, 43,550 cells
     - the return arbiter is too deep for one cycle; RTL fix
   * - arbiter rework, placement run 3
     - top, stand-in bank views
     - placement
     - +18.5
     - 0
     - -
     - -
     - -
     - 38,799 cells
     - the top places within the period
   * - first pass toward GDS (runs/rob_top_first_pass.rst)
     - top, bank views after routing
     - detailed route, first pass only
     - -39.9 at global route
     - -41.1 at global route
     - +3.3 at global route
     - 0, after 21 extra iterations
     - 28,628 router violations after the first pass
     - 63.1%, 45,973 cells
     - the 70.2 um band routes with no margin; the top is not yet routed
   * - second run (runs/rob_top_routing.rst)
     - top, 77.22 um band
     - detailed route, stopped after 11 passes
     - +0.3 at global route
     - 0 at global route
     - +10.0 at global route
     - 0, after 10 extra iterations
     - 80 router violations, stalled
     - 61%
     - pins clear of the M6 straps, trunk at default width, slew margins
   * - third run (runs/rob_top_routing.rst)
     - top, 77.22 um band
     - detailed route; ECO stopped (DRT-1231)
     - -28.7 extracted
     - -405.3 extracted
     - +2.9 extracted
     - 0, after 10 extra iterations
     - 1 router violation
     - 61%, 65,225 um2 design area
     - routed top; 466 slew misses on extracted wires; the ECO route needs the DRT-1231 fix
   * - fourth run (runs/rob_top_routing.rst)
     - top, 77.22 um band, empty build folder
     - GDS after a whole-route ECO; whole signoff run
     - -29.9 extracted before the ECO, -269.0 after it
     - -449.3 before, -8852.5 after
     - +0.8 before, +9.6 after
     - 0, after 9 extra iterations
     - 0 router violations, before and after the ECO
     - 61%
     - the ECO must keep to the barred-cell list and estimate new wires; top drop 3.1%; n-wells without tap in the top's GDS
   * - fourth run, second ECO (runs/rob_top_routing.rst)
     - top, same placement as the fourth run
     - GDS after a whole-route ECO with the dont-use list and wire estimates; signoff timing, routing and grid groups
     - -2.86 extracted
     - -4.38 extracted
     - +10.6 extracted
     - 0
     - 0 router violations
     - 61%
     - setup short on 2 endpoints and 14 slew misses; the ECO needs a round that keeps the routes
   * - fifth run (runs/rob_top_routing.rst)
     - top, M7 to M9 straps every 5.4 um
     - GDS after a whole-route ECO with halfway slew buffers; signoff ir only
     - -67.02 extracted before the ECO, -351.47 after it
     - -958.18 before, -5451.00 after
     - -0.53 before, +8.4 after
     - 0, after 10 extra iterations
     - 0 router violations, before and after the ECO
     - 61%
     - bank drop 1.64% (from 3.12%); one cell row fed only along its rail drops 8.27%; the halfway buffers routed with up to 1,087 ps of slew and were taken out
   * - sixth run, first ECO round (runs/rob_top_routing.rst)
     - top, committed ECO on the fifth run's route
     - GDS; whole signoff run; own checks
     - -52.39 extracted
     - -680.29
     - +8.5 at FF
     - 0, after 10 extra iterations
     - 0 router violations; signoff drc passes
     - -
     - first GDS of the committed flow: clocks and ir (1.88%) pass; the repairs' estimates read 65 ps more slack than the route; the boundary rows' VDD rails are unfed
   * - sixth run, second ECO round
     - top, repair of the routed first round
     - incremental route, GDS; signoff slack, electrical, clocks
     - -41.91 extracted
     - -568.86
     - +10.0 extracted
     - -
     - 0 router violations, first incremental try
     - -
     - the incremental route works once the incremental global route starts before the parasitics; bank outputs on the worst paths stay slow
   * - sixth run, third ECO round
     - top, repair of the routed second round, bank outputs buffered
     - incremental route, GDS; signoff slack, electrical, clocks, ir
     - +2.75 extracted
     - 0
     - +11.4 at FF
     - -
     - 0 router violations, first incremental try
     - -
     - setup met at the top: a buffer at each late bank output; 13 slew misses stay
   * - sixth run, fourth ECO round
     - top, repair of the routed third round, 45 ps setup margin, slow outputs buffered at their pins
     - incremental route, GDS; signoff slack, electrical, clocks, ir; flat timing func SS
     - -13.72 extracted
     - -49.01
     - +11.0 at FF
     - -
     - 0 router violations, first incremental try
     - -
     - no slew miss left; flat timing at SS passes; a second buffer stacked at seven bank pins cost 22 ps
   * - sixth run, fifth ECO round
     - top, repair of the routed fourth round, stacked bank buffers taken out
     - incremental route, GDS; whole signoff run; own checks
     - +14.6 extracted and in signoff
     - 0
     - +11.0 at FF
     - -
     - 0 router violations, first incremental try; signoff drc passes
     - -
     - 28 signoff groups pass, only the well item (tool row) open; flat timing passes; the clock tree check fails at SS (138.3 ps) on clock buffers stacked at bank pins
   * - sixth run, sixth ECO round
     - top, ECO clock buffers in front of bank clock pins taken out
     - incremental route, GDS; whole signoff run; own checks
     - +14.2 extracted and in signoff
     - 0
     - +11.6 at FF
     - -
     - 0 router violations, first incremental try; signoff drc passes
     - -
     - 28 signoff groups pass, only the well item (tool row) open; every own check passes, skew 54.9 ps at SS
   * - bank rebuild from a clean checkout
     - bank, commit 11310c3
     - GDS and hand-off views; whole signoff run
     - +37.4
     - 0
     - +14.1 at FF
     - 0
     - 0 router violations
     - -
     - the same views byte for byte and the same GDS in a layout compare; SIGNOFF PASS on the current bench, also in the main build folder
   * - seventh run, routed
     - top, the grid's bank halo one row smaller in y
     - detailed route, fill, extraction
     - -26.46 extracted
     - -808.87
     - +3.93 at FF
     - 0
     - 0 router violations, 89 minutes
     - -
     - the boundary rows' VDD rails reach the straps; 40 ps better routed than the fifth run's -67.02 ps
   * - seventh run, first ECO round
     - top, the committed ECO with every step, 45 ps setup margin, incremental route
     - repair (+47.78 on estimates), incremental route three times
     - -
     - -
     - -
     - -
     - 0 router violations in the first two tries, 3 and DRT-0206 in the third
     - -
     - both tries stopped at the unrouted-net check: the router left core_clk, whose wire the ECO had removed beside the trunk's root buffer, without a wire; a neighbour's trunk nets now keep their wires, and the third try stopped inside the router (DRT-0206)
   * - bank with the barred-cell list in its hold ECO
     - bank, commit 508fafd, empty build folder, 12 threads
     - GDS and hand-off views; whole signoff run
     - +67.3
     - 0
     - +12.8 at FF
     - 0
     - 0 router violations, third incremental ECO try (DRT-1231 on two untouched scan nets before)
     - 66.0%
     - 1,009 BUFx2 hold buffers in place of HB4xp67; SIGNOFF PASS, figures recorded again
   * - eighth run, routed
     - top, rebuilt bank with BUFx2 hold buffers, empty build folder, 12 threads
     - synthesis to detailed route, fill, extraction
     - -32.50 extracted
     - -295.89
     - +4.73 at FF
     - 0 after 10 extra iterations
     - 0 router violations, 41 minutes
     - 61%
     - the whole top flow from synthesis runs through routing on the committed scripts
   * - eighth run, first ECO round
     - top, the committed ECO, 45 ps setup margin, incremental route
     - repair (+46.43 on estimates), incremental route
     - +30.37 extracted
     - 0
     - +8.11 at FF
     - -
     - 0 router violations at the third try, after DRT-1231 on two untouched nets
     - -
     - the route retries carry the round; six tries are allowed from now on
   * - eighth run, second ECO round
     - top, repair of the routed first round
     - repair (+45.41 on estimates), incremental route
     - +29.85 extracted
     - 0
     - +10.56 at FF
     - -
     - 0 router violations, first incremental try
     - -
     - both committed rounds route through; setup and hold met on the ECO's own extraction
   * - eighth run, GDS and whole signoff run
     - top, 6_final of the second ECO round
     - GDS; whole signoff run
     - +29.9
     - 0
     - +10.6 at FF
     - -
     - 0 router violations; signoff drc passes
     - 61.2%
     - SIGNOFF OPEN, 29 groups pass, only the well item (tool row) open; drop 1.64% on VDD, 1.68% on VSS
   * - closure run, bank
     - bank, ``make signoff`` from a fresh clone of commit 7ef7db5, empty build folder, 12 threads
     - GDS, views and whole signoff run
     - +67.3
     - 0
     - +12.8 at FF
     - 0
     - 0 router violations at the third ECO try (DRT-1231 twice, same pins as before); signoff drc passes
     - 66.0%
     - SIGNOFF PASS, figures equal to the bank run before it; record 40 of 40
   * - closure run, top
     - top, same ``make signoff``, the bank's tap master at the top
     - synthesis to GDS, both ECO rounds, whole signoff run, own checks
     - +29.9
     - 0
     - +10.6 at FF
     - 0
     - 0 router violations; first ECO round at the third try (DRT-1231 twice), second at the first; signoff drc passes
     - 61.2%
     - SIGNOFF PASS at both levels from one command in 331 minutes; the well item passes, so the tool row and the well tap stand-in go (runs/closure_run.rst)
   * - clock pin cut
     - top, the closure run's second ECO round with the clock pin cut to one M6 track (``make top-clock-pin``)
     - final report, GDS, whole signoff run, release run, three DRC draws
     - +29.9
     - 0
     - +10.6 at FF
     - 0
     - 0 router violations; signoff drc passes with the default draw and seeds 2 to 6, where seed 3 had found M6.W.3 at the pin before the cut
     - 61.2%
     - the release layout: SIGNOFF PASS at the top in a whole run and with ``--release``, figures unchanged (runs/clock_pin_drc.rst)
   * - restarted make signoff, bank
     - bank, ``make signoff`` from a fresh clone of 9f74d19, stopped in the bank's detailed route and started again on the same build folder
     - GDS, views and whole signoff run
     - +67.3
     - 0
     - +12.8 at FF
     - 0
     - 0 router violations at the third ECO try (DRT-1231 twice, same pins); signoff drc passes
     - 66.0%
     - a second make signoff goes on from the stage that did not finish and reaches the closure run's figures; record 48 of 48 (runs/restart_run.rst)
   * - budgets at global route, release 1.0 flow
     - top, release 1.0 flow on bank views from the bank at global route
     - global route, flat timing by interface class at the stage
     - +0.4 (bank views)
     - 0
     - -
     - -
     - -
     - -
     - four bank classes below 0 at their worst instance (bank_allocation -133.5, bank_fill -162.4, release_report -29.2, queue_report -62.8 ps); causes read from the paths (runs/budgets_global_route.rst)
   * - budgets at global route, fixed
     - top, centre region, pin limits and budget view (variant fix1)
     - global route, flat timing by interface class at the stage
     - -29.0 (budget view)
     - -411.9
     - -
     - -
     - -
     - -
     - every bank class at least 0 at every instance in setup at SS and hold at FF (worst queue_report setup +11.0 ps); 46,959 cells against 40,313 (runs/budgets_global_route.rst)
   * - budgets at global route, release 1.1 bank
     - top, flow of commit 42edadc on the release 1.1 bank's final views, synthesized again
     - global route, flat timing by interface class at the stage
     - -69.6 (budget view)
     - -1,445
     - -
     - -
     - -
     - -
     - three bank classes still below 0 at their worst instance (queue_report -36.5, bank_allocation -15.1, bank_fill -5.1 ps); every flat slack positive; first attempt on them (runs/budgets_global_route.rst)
   * - release 1.1 bank
     - bank, release 1.1 constraints (BUFx4 through 20 fF on inputs, output hold -40 ps), hold repaired to 20 ps before the route, ECO with slew and clock pin repair (flow of commit fb49a3d, 12 threads)
     - GDS, views and whole signoff run with ``--record``
     - +42.1
     - 0
     - +14.8 at FF
     - 0
     - 0 router violations; hold ECO 14 endpoints under 15 ps (974 at release 1.0), routed at the first try; signoff drc passes
     - -
     - SIGNOFF PASS; setup 25 ps below release 1.0's from the 80 ps edge on ``queue_pop``; runs/signoff.csv recorded again (runs/rob_bank_release_1_1_signoff.txt, runs/rob_bank_release_1_1.png)
   * - budgets derived again, trial
     - top, variant b2, on the signed-off release 1.1 bank with its slow and budget views written against the new budgets (700 ps in, 860 ps out), 3 threads
     - global route, flat timing by interface class at the stage
     - 0.0 (budget view)
     - 0
     - -
     - -
     - -
     - -
     - every bank class at least 0 at every instance (worst queue_report setup +22.4 ps, error_report hold +3.8 ps); second attempt on the three classes (runs/budgets_global_route.rst)
   * - release 1.1 bank, budgets derived again
     - bank, flow of commit c700740 (700 ps in, 860 ps out), 12 threads; 100 minutes from synthesis to the views
     - GDS, views and whole signoff run with ``--record``
     - +24.2
     - 0
     - +9.1 at FF
     - 0
     - 0 router violations; hold ECO 11 endpoints, routed in two sessions (the first stopped on DRT-1231 at u_entries.g_entry[0].lanes[4]/D)
     - -
     - SIGNOFF PASS; worst setup on ``queue_pop`` (budget unchanged); worst hold on input paths (fill_data, alloc_lanes), which cross the boundary and are closed in flat timing, while register and SRAM paths keep +14.9 ps; runs/signoff.csv recorded again (runs/rob_bank_release_1_1_signoff.txt, runs/rob_bank_release_1_1.png)
   * - top on the new bank, global route
     - top, flow of commit c700740 on the views of the bank above, 12 threads
     - global route, flat timing by interface class at the stage
     - -47.2 (budget view)
     - -377.0
     - +9.1
     - 0
     - -
     - 47,056 cells
     - every bank class at least 0 at every instance but queue_report (-27.7 ps at u_bank3, through 17 LVT cells of the arbiter's credit logic to last_granted[4]); flat hold of two top input ports at -1.3 and -0.9 ps at FF on estimates; the trial above read +22.4 ps on the same class, so the class swings by about 50 ps between two placements of the same flow
   * - SLVT in the top's repairs
     - top, SLVT allowed after synthesis (flow/rob_top/config.mk, flow/top.mk), variant slvt at 3 threads, on the same bank views
     - global route, flat timing by interface class at the stage
     - +0.0 (budget view)
     - 0
     - +9.8
     - 0
     - -
     - 46,392 cells, 363 SLVT (0.8%)
     - every bank class at least 0 at every instance (worst queue_report setup +29.0 ps, error_report hold +0.7 ps at FF); third attempt; taken on to detailed routing as the base variant, and the LVT run above was stopped in its first ECO round's route (it had read -58.1 ps on the budget view after the route and +34.9 ps on estimates after the repair)
   * - release 1.1 top layout
     - top, flow of commit a6465a6 on the bank of commit c700740; synthesis to global route at 3 threads, later stages at 12
     - GDS; flat timing by interface class on the final layouts of both levels (func)
     - -4.38 (budget view)
     - -13.08
     - -
     - 0
     - 0 router violations after each route; the first ECO round's route stopped twice on DRT-1231
     - 47,050 cells, 559 SLVT (1.2%)
     - every bank class at least 0 at every instance on the final layouts (worst queue_report setup +15.8 ps, error_report hold +9.6 ps at FF); not yet signed off (runs/rob_top_release_1_1.rst)
   * - reset mend layout run, bank
     - bank with its logic reset from the ``rst_n`` pin itself, bank flow of commit 3ed9527 at 12 threads, then the ``bank_signoff`` step of ``make signoff`` at commit f3fb4a4 with ``--record``
     - GDS, views, signoff
     - +10.9
     - 0
     - +6.8
     - 0
     - 0; the hold ECO's route stopped once on DRT-1231
     - 22,145 cells synthesized, 26,804 placed
     - SIGNOFF PASS (runs/rob_bank_reset_mend_signoff.txt); 218 minutes of flow on this machine against 116 in the closure run (runs/reset_mend_run.rst)
   * - reset mend layout run, top
     - top on that bank, the ``top_flow`` step of ``make signoff`` at commit f3fb4a4, 12 threads
     - global route, flat timing by interface class at the stage (func); detailed route under way when the session ended
     - -3.01 (budget view)
     - -4.91
     - +10.0
     - 0
     - -
     - 52,802 instances
     - every bank class at least 0 at every instance (worst queue_report setup +23.3 ps at u_bank7, error_report hold +13.1 ps at SS at u_bank6); allocation_in hold -2.3 ps flat at FF; the reset assertion into the banks +1.4 ps flat at SS; not routed, not signed off
   * - reset mend layout run, top, second session
     - the same top going on from its detailed route, the ``top_flow`` step of ``make signoff`` at commit 3e6b4b7 (the inputs of f3fb4a4), 12 threads
     - detailed route, first ECO round's repair; its route sessions stopped three times on DRT-1231 and the fourth was under way when the session ended
     - -48.74 (budget view, routed and extracted, before the ECO)
     - -1,144.28
     - +2.71
     - 0
     - 0 router violations after the detailed route
     - 53,480 components in the router's count after the ECO's repair
     - the detailed route takes 101 minutes and each ECO route session about 58 on this machine; no final layout, no signoff (runs/reset_mend_run.rst)
   * - reset mend layout run, top, third session
     - the same top: the first ECO round's fourth route try (``make -f flow/top.mk top-eco-resume``, commit a2a4507), then ``make -k -j 4 -f scripts/signoff_all.mk summary SIGNOFF_RECORD=--record`` at commit 339cf8e, 12 threads
     - second ECO round, GDS, signoff at both levels, views, own checks
     - +19.5 (signoff)
     - 0
     - +11.6 (signoff, FF)
     - 0
     - 0 router violations after each ECO route; signoff ``drc`` and ``routing`` pass
     - 47,244 placed cells, 61.8%
     - SIGNOFF FAIL at the top on ``electrical`` alone (30 bank output pins over 10 fF at SS, worst 15.77 fF), 28 groups pass; the bank gives SIGNOFF PASS again; flat timing passes in both modes at SS and FF; flat timing by interface passes ``func`` at SS and FF and fails ``shift`` on the scan classes (runs/reset_mend_run.rst, runs/rob_top_reset_mend_signoff.txt)
