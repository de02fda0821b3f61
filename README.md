# Digenite-ROB

Digenite-ROB is the load return reorder buffer of one shader multiprocessor's texture-memory pipeline. Texture L1 misses come back from L2 out of order; the unit gives each miss an entry, sends it to L2 with a tag, and returns every 32-byte sector to the register file as soon as two rules allow: loads of one wave to one 128-byte line return in program order, and no load returns ahead of an older acquire of its wave. It is built in ASAP7 at 850 MHz as a top level, `rob_top`, around eight copies of one hardened partition, `rob_bank` (29 entries and seven `fakeregfile_32x46` SRAMs each, 56 macros in all).

![rob_bank routed](runs/rob_bank_first_pass.png)

The routed `rob_bank` (122.04 x 61.02 um), SRAM row along the south edge, pins on the north edge facing the band.

**Status: not signed off.** `rob_bank` gives SIGNOFF PASS in a whole run, repeated in the fourth run from an empty build folder with the same figures. `rob_top` reached GDS in its fourth run with no router violation. Its second ECO leaves setup 2.86 ps short at SS on 2 endpoints, 14 slew misses (at most 357 ps against 320) and a TT clock slew of 85 ps at 2 pins. The top's static drop was 3.1% against 2% on the fourth run's grid; with the M7 to M9 straps every 5.4 um (fifth run) the banks drop at most 1.64%, but one cell row fed only along its rail drops 8.27%, and that run's ECO left setup at -351.47 ps. signoff's well item counts the banks' n-wells without their taps; this is a `tool:` row, and our own well tap check passes. The open items are in `signoff/pending`, and below.

![rob_top routed](runs/rob_top_fourth_run.png)

The routed `rob_top` (525.74 x 203.58 um, fourth run): eight banks in two rows, the top's own cells in the band between them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, bank | 1176 ps, slack >= 0 | +37.4 ps | bank signoff after the hold ECO (runs/rob_bank_first_pass.rst) |
| hold at FF, bank | >= 0 | +14.1 ps | same |
| flat timing across both levels | slack >= 0 at SS and FF, both modes | setup -4.4 ps at SS in the functional mode; hold +10.6 ps at FF; setup at FF and the shift mode pass | `make flat-timing` on the final views of the top's second ECO, runs/rob_top_checks.txt |
| `core_clk` setup at SS, top | slack >= 0 | -2.86 ps on 2 endpoints (TNS -4.38 ps) after the second ECO; -29.86 ps on extracted wires before the ECO; hold met | top fourth run (runs/rob_top_routing.rst), signoff timing groups (runs/rob_top_signoff.txt) |
| sustained throughput | 1000 sectors per 1000 cycles | 1000 | bench `+test=workload` |
| release to return, uncontended | 6 cycles, every bank | 6 (spread 0) | bench `+test=uncontended` |
| acquire return gap | <= 5 cycles | 4 | bench `+test=uncontended` |
| same-line return gap | <= 1 cycle | 1 | bench `+test=uncontended` |
| clock insertion, bank flops | top 265 + bank <= 595 ps | latest bank flop 251 ps at SS | bank signoff |
| clock skew, bank | <= 100 ps | 41.8 ps | bank signoff |
| clock insertion and skew across both levels | <= 595 ps, <= 100 ps | 442.3 to 514.2 ps at SS (skew 71.9 ps), 278.5 to 342.3 ps at FF (63.8 ps), over all 50,721 flop and SRAM clock pins | `make clock-tree` on the final views of the top's second ECO, runs/rob_top_checks.txt |
| static IR drop, bank share | <= 1% | 0.84% (estimate: typical-only SRAM view) | bank signoff |
| static IR drop, top share | <= 2% | fifth run: 8.27% on VDD along one cell row (banks at most 1.64%), 1.68% on VSS: over; fourth run: 3.12% on VDD, 3.04% on VSS | top fifth run, `signoff --only ir` on its GDS; fourth run, first ECO's GDS, whole signoff run |
| SLVT share | <= 32% per level | 0% bank, 0% top | `make slvt-share` on the final databases (top fourth run, first ECO) |
| partition outline | 2:1, 54% starting utilization | 122.04 x 61.02 um, 54.4% | `make check-floorplan-bank` |
| top outline and channels | about 3:1, channels <= 12 um | 525.74 x 203.58 um (2.58:1), channels 11.02 um, 0 overflow at global route after 9 extra iterations | `make check-floorplan-top` on the placed top (11 of 11 items); top fourth run |
| cells per bank | about 22,000 | 22,022 synthesized (`ENTRIES` = 29) | bank signoff (synth_cells) |
| cells in the top's own logic | about 16,000 | 32,474 synthesized, 40,831 placed: over the estimate | top fourth run, whole signoff run (`size`, `placement`) |

Figures marked as estimates rest on the SRAM's single typical Liberty view or on stand-in bank views. The bank's figures come from its whole signoff run on the RTL of commit 1b4a0a8, which the bank's files have kept since; the top's from its first pass on the RTL of commit 2250869, before the bank reset fix of commit 8acbfa2; the bench figures hold on the current commit.

## Per-bank latency

Release-to-return latency of each bank in the sustained workload (bench `+test=workload` on the RTL, read from the `MON_*` registers; a gate-level figure waits for the routed top):

| bank | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| mean, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| maximum, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs signoff's lock, design, bench, mutants and coverage checks on `rob_top`, lock, design and bench on `rob_bank`, the four-state simulation and its bad case, the bank flow through detailed placement with its checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it, and a bad SDC under `tests/cases/` is seen to fail), the floorplan check and its bad case, and signoff's early checks on both levels. It ends with one line, `ci: N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench through signoff (`--only lock,design,bench`) |
| `make model` | both Murphi models and their failing variants (about 8 minutes; Debian package rumur) |
| `make -f flow/flow.mk bank-views` | `rob_bank` to GDS and its hand-off views in `build/views/` |
| `make top-place` | `rob_top` through placement on the bank views |
| `make checks`, `make checks-bad` | flat timing, clock insertion and skew, scan shift, four-state, SLVT share, well taps through the whole hierarchy, and their bad inputs |
| `make signoff` | every level from a clean checkout to GDS, then signoff and the checks above |

## Tools

The project needs the `signoff` command (sign-off of both levels; only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, and rumur for the models. `.ci/run` installs the Debian packages that the scripts call.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of `fakeregfile_32x46` |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and our own Tcl hooks, by level and stage |
| `signoff/` | signoff configurations, the locked limits, `signoff/pending` |
| `scripts/` | CI driver and the project's own checks |
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Closed and open

What is closed:

- Specification, interface, integration notes and the design review table (`doc/`), with the two cases found on a second reading of the plan fixed: the acquire epoch is replaced by a saturating ahead count, and the core-ready flag reaches the APB logic only through two `apb_clk` flops.
- Murphi models of the ordering rules (`make model`): both pass, and their variants show each counterexample, which the testbench covers.
- Full-size RTL of both levels; `ENTRIES` = 29 comes nearest 22,000 cells per bank.
- Testbench of twelve runs with a reference model; in signoff, bench, coverage (100% of lines and branches) and mutants (27 of 30, 17 of 20 in control logic) pass, and run in CI.
- `rob_bank`: **SIGNOFF PASS** in a whole run (`runs/rob_bank_signoff.txt`, figures recorded in `runs/signoff.csv`), with its hand-off views written one corner per session.
- Both levels placed on the designed floorplan with scan flops, chains and clock gates; the top's floorplan check passes all 11 items and the bank's all 7.
- On the final views of both levels (top fourth run, first ECO; runs/rob_top_checks.txt): clock insertion and skew over all 50,721 flop and SRAM clock pins pass at SS and FF, the scan shift passes through all ten chains of the top and the bank's four, flat hold passes at SS and FF and flat timing in the shift mode passes; the four-state simulation passes; SLVT is 0% at both levels. The top's global route has no overflow after 9 extra iterations (runs/rob_top_congestion.png shows the markers after the fifth), and signoff's routing, grid, drc (0 violations), placement, macros, equiv, rtl, gatesim, crossings, power and sdc pass at the top.

What is open (`signoff/pending` lists each with its figure):

- `rob_top`, fourth run (runs/rob_top_routing.rst, runs/rob_top_signoff.txt): routed with no violation and taken to GDS. The first ECO's GDS had a whole signoff run, in which routing, grid, drc and the function and logic checks pass. That ECO had not applied the barred-cell list and gave new nets no wire in its timing, so it put HB1xp67 hold cells in as wire buffers (setup -268.95 ps). The second ECO fixes both. Its GDS was judged by the timing, routing and grid groups only: setup -2.86 ps on 2 endpoints, 14 slew misses at SS, and a TT clock slew of 85.1 ps at 2 pins; routing and grid pass. No whole signoff run has been made of the second ECO's GDS.
- An incremental route after an ECO stops with DRT-1231 on nets it had not been asked to route (twice on a copy of the bank), so the top's ECO routes the repaired placement whole (81 minutes).
- The top's static drop was 3.12% (VDD) and 3.04% (VSS) against 2% on the fourth run's grid, worst at the banks. The fifth run puts the M7, M8 and M9 straps every 5.4 um: the banks then drop at most 1.64% and VSS 1.68%, but one row of cells at y = 138.24 um is fed only along its M2 rail and drops 8.27% at an ECO buffer (runs/rob_top_routing.rst). Why that row has no vias to the straps is not traced yet.
- The fifth run's ECO also put a buffer halfway on every net that repair_design leaves over its slew target (287); routed, those buffers' inputs reached 1,087 ps and setup fell to -351.47 ps. The step was taken out again, so the committed ECO has not been run in its present form, and no GDS of the committed flow exists yet. The best top timing remains the fourth run's second ECO.
- signoff counts each SRAM at its Liberty's 4.7 mW plus the limits' 1.2 mW, about 5.9 mW against the requirements' assumed 1.2 mW, so the top's power reads 430.4 mW against the estimate of about 130 mW (`lock_sram_power` in `signoff/pending`).
- signoff's `lvs` item `wells` fails at the top with 1,976 n-wells that reach no tap: it counts the n-wells inside the banks' GDS but not the banks' own tap cells (its list gives the centres of the banks' full-width rows). This is a `tool:` row in `signoff/pending`; our own `make well-taps` (scripts/well_taps.py) stands in and finds every one of the 2,872 n-wells of the top's GDS, the banks' included, on a tap cell, and `make well-taps-bad` fails it with the bank's taps taken out.
- Clock slew at TT reaches 85.4 ps against 60 at two register clock pins of the fill crossbar.
- The bank's own ECO script (`flow/common/eco_hold.tcl`) also leaves out the barred-cell list; the bank passes its whole signoff run with it.
- Flat timing, clock insertion and the scan shift on the final views of both levels (`make checks`) are listed in `signoff/pending` until they have run on a top that passes.
- The top's own logic is about twice the requirements' estimate; the locked planned sizes are twice the estimates too, so the size check is looser than the specification.
- The SRAMs are not clocked early as the specification's clock plan intends; their hold is met by buffers instead.
- A review of the later changes found that a core reset pulse shorter than a cycle could restart the top on stale bank reports; the bank reset registers now clear with the synchronizer (design review R3-1). `+test=reset_pulse` fails on the design before that fix and passes now.
- RTL freeze is not declared yet: the top's routed timing may still call for RTL changes.
