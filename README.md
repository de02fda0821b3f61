# Digenite-ROB

Digenite-ROB is the load return reorder buffer of one shader multiprocessor's texture-memory pipeline. Texture L1 misses come back from L2 out of order. The unit gives each miss an entry, sends it to L2 with a tag, and returns every 32-byte sector to the register file as soon as two rules allow: loads of one wave to one 128-byte line return in program order, and no load returns ahead of an older acquire of its wave. It is built in ASAP7 at 850 MHz as a top level, `rob_top`, around eight copies of one hardened partition, `rob_bank` (29 entries and seven `fakeregfile_32x46` SRAMs each, 56 macros in all).

![rob_top from its final GDS](runs/rob_top.png)

`rob_top` from the release GDS (525.74 x 203.58 um). The eight banks stand in two rows with their SRAM rows (orange, drawn from the SRAM's LEF outline, since the kit's SRAM layout is empty) along the outer edges. The top's own logic fills the band between them, and the pins (red) lie on the west and east edges.

**Status.** Release 1.0 (commit 9f74d19) is signed off: one `make signoff` from a clean checkout of commit 7ef7db5 (the closure run) gave SIGNOFF PASS at `rob_bank` and at `rob_top`, every own check passed, and the top's clock pin was then cut to one M6 track, on which the top gave SIGNOFF PASS again (runs/clock_pin_drc.rst). Release 1.1 is in progress: one set of bank port budgets that flat timing confirms at every instance, and the bank reset mend, by which each bank's logic is reset from its `rst_n` pin itself, so that no bank report from before a short core reset survives it (Digenite-ROB specification, section Core reset). In the reset mend layout run (runs/reset_mend_run.rst) the bank with the mend, laid out against the budgets, gives SIGNOFF PASS (setup +10.9 ps at SS, hold +6.8 ps at FF, runs/rob_bank_reset_mend_signoff.txt). The top on that bank was laid out in the same run (three sessions, with two ECO rounds after the detailed route) and its signoff gives **SIGNOFF FAIL** on one group, `electrical`: 30 bank output pins drive more than the bank view's 10 fF (worst `u_bank2/head_lanes[22]`, 15.77 fF at SS). Every other group passes: setup +19.5 ps at SS, hold +11.6 ps at FF, 432.4 mW, drop 1.67%, no router or sampled DRC violation (runs/rob_top_reset_mend_signoff.txt). On the sign-off run's layouts flat timing (`make flat-timing`) passes in both modes at SS and FF (setup +18.6 ps, hold +10.3 ps). Flat timing by interface class (`make flat-interfaces`), which fails a negative margin at any instance, passes the `func` mode at SS and FF with every bank class at a margin of at least 0 at every instance (worst `grant_vector` hold +15.4 ps at FF at `u_bank1`, `error_report` hold +19.6 ps at SS at `u_bank6`, `queue_report` setup +33.2 ps at `u_bank4`) and fails the `shift` mode on the scan classes (down to -481.5 ps on `bank_scan_out` at SS). Both misses are in `signoff/pending`. The table below is release 1.0's.

## Releases

| release | commit | figures from | state |
|---|---|---|---|
| 1.0 | 9f74d19 | the closure run (`make signoff` at commit 7ef7db5) and the top's signoff on its layout with the clock pin cut (flow of commit de5acb2) | signed off at both levels |
| 1.1 | not yet released | the reset mend layout run (runs/reset_mend_run.rst): the bank's signoff from the steps of `make signoff` at commit f3fb4a4, the top's layout and signoff from the same steps going on at commits a2a4507 and 339cf8e | in progress: the bank is signed off; the top is laid out and fails signoff on `electrical` (bank output capacitance); the items below are open |

The design of release 1.0 is built by `make signoff` on a checkout of 9f74d19. The repository holds no tags, so a release is named by its commit.

## Targets and results

Implementation figures come from the closure run (`make signoff` at commit 7ef7db5, 331 minutes, runs/closure_run.rst) on the RTL frozen at commit 59770e8. The top's signoff run on the layout with the cut clock pin gave the same figures. Bench figures come from the same run's signoff and hold on the current commit.

| target | limit | measured | from |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | slack >= 0 (35 ps uncertainty) | bank +67.3 ps, top +29.9 ps | signoff `slack`, `func` mode |
| hold at FF and SS | slack >= 0 (8 ps uncertainty) | bank +12.8 ps at FF and +35.9 ps at SS, top +10.6 ps and +30.6 ps | signoff `slack` |
| scan shift mode at 100 MHz | slack >= 0 | top setup +262.7 ps at SS, hold +10.6 ps at FF; every chain shifts (4 in the bank, 10 at the top) | signoff `slack`; `make scan-shift` |
| flat timing across both levels, extracted | slack >= 0 at SS and FF, both modes | setup +35.8 ps at SS, hold +8.7 ps at FF (`func`) | `make flat-timing` (runs/rob_top_checks.txt) |
| port budgets (allocation 470 ps, return 530, fill and miss 650, APB half its period) | met at every port | every port path met; worst output setup +55.1 ps at SS (`ret0_valid`), port skew 19.2 ps against 58.8 | signoff `slack`, `clocks` |
| clock insertion across both levels | <= 595 ps, skew <= 100 ps | 449.8 to 513.8 ps at SS (skew 64.0 ps) over all 50,721 flop and SRAM clock pins; 57.8 ps of skew at FF | `make clock-tree` |
| static IR drop per rail, bank plus top | <= 3% (1% bank, 2% top) | VDD 0.84% + 1.64% = 2.48%, VSS 0.78% + 1.68% = 2.46% (estimate: SRAM at its Liberty's power) | signoff `ir` at each level |
| SLVT share | <= 32% per level | 0% bank, 0% top | `make slvt-share` |
| partition outline | 2:1, 54% starting utilization | 122.04 x 61.02 um, 54.4% at synthesis (66.0% routed) | `make check-floorplan-bank`; signoff |
| top outline and channels | about 3:1, channels <= 12 um | 525.74 x 203.58 um (2.58:1), channels 11.02 um | `make check-floorplan-top` |
| router and DRC violations | 0 | 0 at both levels in signoff's sample of windows; on the release layout the top also passes five more draws (seeds 2 to 6), and the bank three | signoff `routing`, `drc` |
| sustained throughput | 1000 sectors per 1000 cycles | 1000 | bench `+test=workload` |
| release to return, uncontended | <= 6 cycles, every bank | 6 in every bank (spread 0) | bench `+test=uncontended` |
| acquire release to younger loads eligible | <= 5 cycles | ready in cycle 4 in every bank; released in cycle 4 where its bank's output queue has room, and behind three released sectors held for credits in the cycle of the bank's first pop (4, 5 and 8 in the trials) | bench `+test=uncontended`, `+test=contention` |
| cells per bank | about 22,000 | 22,022 synthesized (`ENTRIES` = 29), 25,951 placed | signoff `size`, `placement` |
| cells in the top's own logic | about 16,000 | 32,474 synthesized, 41,371 placed: **over the estimate** | signoff `size`, `placement` |
| power at TT | estimate about 130 mW | 430.8 mW as signoff counts it; 167.0 mW with each SRAM at the requirements' 1.2 mW (estimate) | signoff `power`; `make power-estimate` |
| coverage and mutants | signoff's bars | 100% of lines and branches; mutants 28 of 30 and 20 of 20 in control logic at the top, 30 of 30 and 20 of 20 at the bank | signoff `coverage`, `mutants` |

Figures marked as estimates rest on the SRAM's single typical Liberty view.

## Per-bank latency

Release-to-return latency of each bank in the sustained workload (`+test=workload`), from the RTL bench and from the gate-level run of the same workload on the closure run's final `rob_top` netlist with each bank as RTL, both in Verilator under signoff (`signoff run --only bench,gatesim` at commit 79efed0). `make latency-table` writes it (runs/latency_table.rst).

| run | figure | bank 0 | bank 1 | bank 2 | bank 3 | bank 4 | bank 5 | bank 6 | bank 7 |
|---|---|---|---|---|---|---|---|---|---|
| RTL | mean, cycles | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 |
| RTL | maximum, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| RTL | returns measured | 450 | 400 | 350 | 400 | 350 | 400 | 450 | 400 |
| final netlist, seed 1 | mean, cycles | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 |
| final netlist, seed 1 | maximum, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| final netlist, seed 1 | returns measured | 450 | 400 | 350 | 400 | 350 | 400 | 450 | 400 |
| final netlist, all ones | mean, cycles | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 | 6.00 |
| final netlist, all ones | maximum, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| final netlist, all ones | returns measured | 450 | 400 | 350 | 400 | 350 | 400 | 450 | 400 |

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs signoff's lock, design, bench, mutants and coverage checks on `rob_top`, lock, design and bench on `rob_bank`, the proofs behind the top's two surviving mutants and their bad inputs, the four-state simulation and its bad case, the reset-delay simulation and its bad case, the bank flow through detailed placement with its checks and bad SDC cases, the floorplan check and its bad case, and signoff's early checks on both levels. It ends with one line, `ci: N passed, M failed`.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, signoff at each level, the hand-off views and the own checks, side by side within 15 threads and 48 GB; the closure run took 331 minutes (about 5.5 hours) |
| `make views` | the hand-off views of both levels in `build/views/`, each read back (integration notes, section Hand-off views) |
| `make checks`, `make checks-bad` | flat timing by interface class, flat timing (after the former, whose bank pin lists it reads, and also when the former fails), clock insertion and skew, scan shift, four-state, reset delay, SLVT share, and their bad inputs |
| `make reset-delay`, `make reset-delay-bad` | core reset pulses shorter than a cycle at seven phases with each bank's `rst_n` 0, 350 and 600 ps late (Icarus, about a minute), and the same against a bank whose logic is reset only from its registered `rst_n` |
| `make -f flow/top.mk top-eco-resume` | goes on with a stopped ECO round's route sessions (`TOP_ECO_ROUND` = `5_4_eco` or `5_5_eco2`) from the DRT-1231 stops listed so far, where `make signoff` would repeat each of them |
| `make flat-interfaces-stage` | flat timing by interface class and bank instance at a stage of the top before the detailed route (`INTERFACE_STAGE`, default `5_1_grt`), on that stage's wire estimates |
| `make mutant-proofs`, `make mutant-proofs-bad` | the proofs behind the top's two surviving mutants and their bad inputs (about 4 minutes) |
| `make hold-buffers`, `make power-estimate`, `make latency-table`, `make budget-tables` | reports from the signoff runs' views |
| `make bench`, `make model` | the testbench through signoff, and the Murphi models of the ordering rules |

## Tools

The project needs the `signoff` command (sign-off of both levels; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), OpenSTA, sby with yosys-abc, yosys-smtbmc and yices, Verilator, Icarus Verilog, KLayout with its Python module, and rumur for the models. `.ci/run` installs the Debian packages that the scripts call.

## Closed and open

Closed, each from the closure run unless named:

- Both levels give **SIGNOFF PASS** from one `make signoff` on a clean checkout (runs/closure_run.rst), and every own check and bad input passes (runs/rob_top_checks.txt). The top's well item passes since the top places the bank's tap master (design review, row F-1), so the project's own well tap check was removed.
- The top's clock pin, which broke the M6 width rule in a window that signoff's sample had left out, was cut to one track by a scripted stage in release 1.0, and the top signed off again on that layout (runs/clock_pin_drc.rst). From release 1.1 `flow/rob_top/pins.tcl` places it one track tall and the stage is retired; on the reset mend layout signoff's `drc` passed on its sample of 223 of the top's 1,113 windows, and whether that sample holds the pin's window was not read.
- The hand-off SDC views read without the signoff installation's `sdc.tcl`, and the views read-back fails on a view SDC that sources a file outside the views folder or whose slack at any port moves by more than 0.1 ps; shown on the release 1.0 bank's final layout, and at the top by a dry run only.
- Flat timing closes across both levels in both modes at SS and FF. Clock insertion, skew, drop, SLVT and the outlines meet the requirements' targets (table above).
- Hand-off views of both levels, each read back in 16 reads (runs/views_read.txt). The budgets, with flat timing by interface class, are in the Digenite-ROB budgets document, and the integration notes list the views.
- Every bank returns in 6 cycles in the sustained workload, on the RTL and on the final netlist.
- The top's two surviving mutants are backed by proofs (`make mutant-proofs`, runs/mutants.txt). Mutant 29 is proved to change no output of `rob_top` by k-induction. For mutant 28 the bank's output queue is proved equal to its mutated copy while it holds an entry, and that the top reads `head_age` only from a non-empty queue is argued, not checked.
- A core reset pulse shorter than a cycle leaves no bank report from before it (design review, row R3-1): each bank's logic is reset from its `rst_n` pin itself, and the top's constraints time the assertion from `core_rst_n` through the asynchronous clears into every bank register within one period. `make reset-delay` (core reset pulses at seven phases, each bank's `rst_n` 0, 350 and 600 ps late, 112 trials each) passes, and fails on a bank reset only from its registered `rst_n` (`make reset-delay-bad`: 12 and 16 of 112 trials fail at 350 and 600 ps, with later loads lost and sectors from before the reset returned); both run in CI. The bank with the mend gives SIGNOFF PASS; the top with it is laid out but not signed off (below).

Open (`signoff/pending` lists each with its figure):

- **Top size.** The top's own logic is 32,474 cells at synthesis against the requirements' estimate of about 16,000. No function was padded or cut. The locked planned sizes are twice the estimates, so signoff's size check is looser than the specification.
- **SRAM power.** signoff counts each SRAM at about 5.9 mW (its Liberty's 4.7 mW plus the limits' 1.2 mW), so power reads 430.8 mW against the estimate of about 130 mW. With each SRAM at 1.2 mW the same run gives 167.0 mW.
- **SRAM clock.** The SRAM clock pins are not clocked early as the plan intended. Their hold is met by 17 of the bank's 3,402 hold buffers (+13.8 ps at FF). An early SRAM clock is left for a power and area change after the release.
- **Bank budgets.** In release 1.0 flat timing closes every interface class, but the top uses more than its share of the bank budget on four classes in setup and on `error_report` in hold at FF, which the bank's unused inside share absorbs (margins of -119.9, -196.1, -41.8, -45.3 and -23.2 ps on `bank_allocation`, `bank_fill`, `release_report`, `queue_report` and `error_report`, runs/flat_interfaces.rst). Release 1.1 made three attempts, each judged at global route with `make flat-interfaces-stage` (runs/budgets_global_route.rst): the causes fixed at the top (centre region, pin limits at the bank pins, budget view), which left `queue_report` at -36.5 ps, `bank_allocation` at -15.1 ps and `bank_fill` at -5.1 ps; the budgets derived again from the measured parts of both levels (700 ps on registered inputs and 860 ps on outputs, Digenite-ROB budgets, section Bank ports), which left `queue_report` at -27.7 ps on the bank laid out against them; and SLVT in the top's repairs (1.2% of the top's cells), which gave every class a margin of at least 0 at every instance. On the layouts of runs/rob_top_release_1_1.rst the report of `make flat-interfaces` showed a margin of at least 0 for every class at every instance in the `func` mode (worst `queue_report` setup +15.8 ps, `error_report` hold +9.6 ps at FF), read off the report, since the check did not then judge margins. The check now fails on a negative margin at any instance, in every class, mode and corner that the budgets cover (Digenite-ROB budgets, section Comparing the levels, says which classes are judged by flat slack alone); on the bank's registered-input budget cut to 200 ps it fails with 32 negative margins at the top's global route (runs/reset_mend_run.rst). On the sign-off run's layouts of the reset mend layout run it passes the `func` mode at SS and FF, every bank class with a margin of at least 0 at every instance (worst `error_report` hold +19.6 ps at `u_bank6` and `queue_report` setup +33.2 ps at `u_bank4` at SS, `grant_vector` hold +15.4 ps at `u_bank1` at FF), and on the bank's registered-input budget cut to 200 ps it fails there with 32 negative margins (`make flat-interfaces-budget-bad`, down to -409.3 ps). In the `shift` mode it fails on the scan classes at all eight instances (`bank_scan_in` -365.7 ps and `bank_scan_out` -481.5 ps at SS, -263.3 and -331.9 ps at FF), since the top's and the bank's half-period budgets meet on one path by the budgets' own construction, so the check fails there until the shift budgets leave the top a share. The row stays open on that verdict, and because the top it was judged on is not signed off.
- **ECO route stops.** Each ECO's incremental route stopped twice with DRT-1231 on nets that it had not touched, at both levels, and routed at its third try. The stop was traced into the router's incremental rip-up of nets read with their wires and is not fixed (runs/closure_run.rst). It cost about 80 of the closure run's 331 minutes. In the reset mend layout run the top's first ECO round stopped three times, each after a session of about 58 minutes on a machine with 2.0 GHz cores, since the router's first iterations cover the whole top, and routed at its fourth try (81 minutes); the second round routed at its first (runs/reset_mend_run.rst). `make signoff` repeats every earlier stop on a restart; `make -f flow/top.mk top-eco-resume` goes on from the stops listed. From release 1.1 the bank repairs hold to 20 ps before the route, so that its ECO on extracted wires has little or nothing to do, and an ECO that changes nothing skips the route.
- **Release 1.1 not signed off.** The top on the bank with the reset mend fails signoff's `electrical` group: 30 bank output pins at SS and TT and 32 at FF, in both modes, drive more than the bank view's 10 fF, all `head_data` or `head_lanes` outputs into the return crossbar, worst `u_bank2/head_lanes[22]` at 15.77 fF at SS and 15.93 fF at FF. Each drives one buffer 13 to 39 um away; `repair_design` in both ECO rounds left these nets as they were, and the rounds buffer a bank output at its pin only for setup slack. A buffer at each such pin is the mend that the cause points to, not yet written or run. Every other group passes, and the reset assertion that the mend rests on is met on that layout: signoff's `constrained` group times it from `core_rst_n` by its maximum delay, and flat timing by interface class reads +41.0 ps at SS on `core_rst_n` to `u_bank0/u_picker.ready_state[14]` (class `bank_control`) and +27.0 to +62.5 ps on the same reset's gating of the port outputs (`ret1_valid`, `fill1_ready`, `miss_valid`, `alloc_ready`). On this machine the bank's flow took 218 minutes against 116 in the closure run, the top's detailed route 101 minutes, its first ECO round's four route sessions about four and a half hours, and its second 60 minutes (runs/reset_mend_run.rst), so the release 1.1 flow has not yet run inside one `make signoff` to its end.
- **Sampled checks.** signoff's `drc` group runs the deck on a sample of 10 um windows (36 of the bank's 91, 223 of the top's 1,113). Six draws at the top and four at the bank passed on the release layout, but no draw covers every window, and the top's `equiv` group rests 4 of its 21,228 compare points on 20,000 random cycles rather than a proof.
- **Known weaknesses.** At release 1.0 `make flat-timing` left the top's wire on nets that cross into a bank untimed, because OpenSTA stopped on an assertion with those parasitics; it now reads the same stitched parasitics as `make flat-interfaces`, and on the reset mend layouts it ran on extracted parasitics and passed in both modes at SS and FF. It needs the bank pin lists that `make flat-interfaces` writes, so `make checks` runs that first; run alone, `make flat-timing` fails on a missing list. The kit has one RC model, so every corner's SPEF is one extraction. The kit's SRAM layout is empty, so the GDS places the SRAMs without a structure. Read in plain OpenSTA, the bank's `shift` constraints leave the flops behind the entry clock gates untimed (2,697 of 4,985 flops on the release 1.0 bank), because OpenSTA passes no edge through an ICG whose test enable is held at 1; signoff and the project's flat timing time them. The check that a bank's logic is in reset at the first edge at which its `rst_n` is low is a checker on the bank's pins in the Icarus reset-delay test alone: signoff's bench allows no reference into the design, and its ports have no delay, so it cannot see a bank reset one edge late. A mutant that dropped the direct `rst_n` term of the bank's reset would survive signoff's mutant run if drawn; `make reset-delay` fails on that change (`make reset-delay-bad`). The path from `apb_rst_n` through the APB reset synchronizer's clear to the gating of `apb_pready` and `apb_pslverr` is not timed: a maximum delay that ends at an output counts the output's budget (half the APB period) against it, and the limits allow no bound longer than one core period, so the APB reset's bound ends at the registers. That path is 145 to 158 ps on the top's CI synthesis netlist at SS in sta (`make top-synth-ci`, commit 3016a02's constraints). The reset-delay test delays each bank's `rst_n` pin as a whole; the spread of the bank's own reset net is bounded by the bank's constraints (700 ps of the period at the pin) and timed by its sign-off, not simulated.

## Restarting a stopped run

A second `make signoff` on the same build folder goes on from the first stage that did not finish: each stage's result stays in `build/`, and a stage runs again only when the stage before it is newer or the checksums of its own inputs change. The step logs are written afresh, the mutant proofs and any signoff step run again whole. We stopped one `make signoff` of 9f74d19 in the bank's detailed route and started it again on the same folder; it went on from that stage and the bank gave SIGNOFF PASS with the closure run's figures (runs/restart_run.rst). At 9f74d19 the top's stages still ran again from the clock tree after a stop; from commit f8df7a5 they are result files with stamps as the bank's are.

## Release 1.0

Release 1.0 is commit 9f74d19. Its layout is the closure run's (`make signoff` at commit 7ef7db5, SIGNOFF PASS at both levels), with the top's clock pin cut to one M6 track by `make top-clock-pin`, which `make signoff` ran after the second ECO round at that commit. The commits between 7ef7db5 and 9f74d19 change no RTL, constraint or flow setting that shapes the layout other than that stage. `signoff run --release` gives SIGNOFF PASS at `rob_bank` on the closure run's views (commit 12fb38e) and at `rob_top` on the release layout (at the flow of commit de5acb2). The hand-off views were written from the release layout and read back (runs/views_read.txt).

The history of the runs is in runs/runs.rst and the run records beside it.
