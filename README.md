# Digenite-ROB

Digenite-ROB is the load return reorder buffer of one shader multiprocessor's texture-memory pipeline. Texture L1 misses come back from L2 out of order; the unit gives each miss an entry, sends it to L2 with a tag, and returns every 32-byte sector to the register file as soon as two rules allow: loads of one wave to one 128-byte line return in program order, and no load returns ahead of an older acquire of its wave. It is built in ASAP7 at 850 MHz as a top level, `rob_top`, around eight copies of one hardened partition, `rob_bank` (29 entries and seven `fakeregfile_32x46` SRAMs each, 56 macros in all).

![rob_bank routed](runs/rob_bank_first_pass.png)

The routed `rob_bank` (122.04 x 61.02 um), SRAM row along the south edge, pins on the north edge facing the band.

**Status: not signed off.** `rob_bank` gives SIGNOFF PASS in a whole run with the current bench, rebuilt from an empty build folder on the current flow, whose hold ECO keeps to the barred-cell list (runs/rob_bank_first_pass.rst). `rob_top`, in its eighth run, went through the committed flow end to end on the rebuilt bank, from synthesis through both incremental ECO rounds to GDS, and its whole signoff run passes 29 groups with only signoff's well item open (runs/rob_top_signoff.txt): setup +29.9 ps at SS, hold +10.6 ps at FF, no slew miss, drop 1.64% on VDD and 1.68% on VSS. The well item counts the banks' n-wells without their taps, a `tool:` row (our own well tap check passes). The open items are in `signoff/pending`, and below.

![rob_top routed](runs/rob_top_eighth_run.png)

The routed `rob_top` (525.74 x 203.58 um, eighth run, second ECO round): eight banks in two rows, the top's own cells in the band between them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, bank | 1176 ps, slack >= 0 | +67.3 ps | bank whole signoff run after the hold ECO with BUFx2 buffers (runs/rob_bank_first_pass.rst, runs/rob_bank_signoff.txt) |
| hold at FF, bank | >= 0 | +12.8 ps | same |
| flat timing across both levels | slack >= 0 at SS and FF, both modes | setup +35.8 ps at SS in the functional mode, hold +29.4 ps at SS and +8.7 ps at FF; the sixth run read +15.9 ps and +9.2 ps | `make checks` on the final views of the top's eighth run, runs/rob_top_checks.txt |
| `core_clk` setup at SS, top | slack >= 0 | **+29.9 ps** after the second ECO round (hold +10.6 ps at FF); the sixth run reached +14.2 ps after six rounds | eighth run, whole signoff run (runs/rob_top_routing.rst, runs/rob_top_signoff.txt) |
| sustained throughput | 1000 sectors per 1000 cycles | 1000 | bench `+test=workload` |
| release to return, uncontended | 6 cycles, every bank | 6 (spread 0) | bench `+test=uncontended` |
| acquire return gap | <= 5 cycles | 4 | bench `+test=uncontended` |
| same-line return gap | <= 1 cycle | 1 | bench `+test=uncontended` |
| clock insertion, bank flops | top 265 + bank <= 595 ps | latest bank flop 251 ps at SS | bank signoff |
| clock skew, bank | <= 100 ps | 41.7 ps | bank signoff |
| clock insertion and skew across both levels | <= 595 ps, <= 100 ps | 449.8 to 513.8 ps at SS (skew 64.0 ps), 285.1 to 342.9 ps at FF (57.8 ps), over all 50,721 flop and SRAM clock pins; the sixth run read 54.9 ps at SS | `make clock-tree` on the final views of the top's eighth run, runs/rob_top_checks.txt |
| static IR drop, bank share | <= 1% | 0.84% (estimate: typical-only SRAM view) | bank signoff |
| static IR drop, top share | <= 2% | 1.64% on VDD, 1.68% on VSS (the sixth run read 1.87% on VDD at a cell row along a bank's keep-out, which the committed grid now feeds) | top eighth run, whole signoff run |
| SLVT share | <= 32% per level | 0% bank, 0% top | `make slvt-share` on the final databases (top eighth run) |
| partition outline | 2:1, 54% starting utilization | 122.04 x 61.02 um, 54.4% | `make check-floorplan-bank` |
| top outline and channels | about 3:1, channels <= 12 um | 525.74 x 203.58 um (2.58:1), channels 11.02 um, 0 overflow at global route after 9 extra iterations | `make check-floorplan-top` on the placed top (11 of 11 items); top fourth run |
| cells per bank | about 22,000 | 22,022 synthesized (`ENTRIES` = 29) | bank signoff (synth_cells) |
| cells in the top's own logic | about 16,000 | 32,474 synthesized, 40,831 placed: over the estimate | top fourth run, whole signoff run (`size`, `placement`) |

Figures marked as estimates rest on the SRAM's single typical Liberty view or on stand-in bank views. The bank's and the top's implementation figures come from the eighth run (the bank rebuilt on commit 508fafd, the top on the flow of commit 2855d1a), on the RTL frozen at commit 59770e8, except the top's cell counts, which come from its fourth run; the bench figures hold on the current commit.

## Per-bank latency

Release-to-return latency of each bank in the sustained workload (bench `+test=workload` on the RTL, read from the `MON_*` registers; a gate-level figure waits for the routed top):

| bank | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| mean, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| maximum, cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs signoff's lock, design, bench, mutants and coverage checks on `rob_top`, lock, design and bench on `rob_bank`, the checks behind the two surviving mutants and their bad inputs, the four-state simulation and its bad case, the bank flow through detailed placement with its checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it, and a bad SDC under `tests/cases/` is seen to fail), the floorplan check and its bad case, and signoff's early checks on both levels. It ends with one line, `ci: N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench through signoff (`--only lock,design,bench`) |
| `make model` | both Murphi models and their failing variants (about 8 minutes; Debian package rumur) |
| `make -f flow/flow.mk bank-views` | `rob_bank` to GDS and its hand-off views in `build/views/` |
| `make top-place` | `rob_top` through placement on the bank views |
| `make checks`, `make checks-bad` | flat timing, clock insertion and skew, scan shift, four-state, SLVT share, well taps through the whole hierarchy, and their bad inputs |
| `make mutant-proofs`, `make mutant-proofs-bad` | the checks behind the top's two surviving mutants, and their bad inputs (about 2 minutes) |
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
| `tests/equivalence/` | checks that the top's surviving mutants change no output of `rob_top` |

## Closed and open

What is closed:

- Specification, interface, integration notes and the design review table (`doc/`), with the two cases found on a second reading of the plan fixed: the acquire epoch is replaced by a saturating ahead count, and the core-ready flag reaches the APB logic only through two `apb_clk` flops.
- Murphi models of the ordering rules (`make model`): both pass, and their variants show each counterexample, which the testbench covers.
- Full-size RTL of both levels; `ENTRIES` = 29 comes nearest 22,000 cells per bank.
- Testbench of twelve runs with a reference model; in signoff, bench, coverage (100% of lines and branches) and mutants pass, and run in CI. Mutants: 28 of 30 and 20 of 20 in control logic at the top, 30 of 30 and 20 of 20 at the bank (runs/mutants.txt, where order trials with planned single credits killed four survivors of the top's draw and one of the bank's).
- `rob_bank`: **SIGNOFF PASS** in a whole run on the current bench (`runs/rob_bank_signoff.txt`, figures recorded in `runs/signoff.csv`), with its hand-off views written one corner per session. `make -f flow/flow.mk bank-views` from an empty build folder took 120 minutes at 12 threads (commit 508fafd), 68 of them in the hold ECO's three route sessions. Its hold ECO now keeps to the barred-cell list: its 1,009 hold buffers are BUFx2, where they were HB4xp67, and its incremental route retries past DRT-1231 as the top's does (routed at the third try). At six threads, an earlier rebuild from a clean checkout of commit 11310c3 gave the views and GDS byte for byte and layout-equal to the run before it.
- Both levels placed on the designed floorplan with scan flops, chains and clock gates; the top's floorplan check passes all 11 items and the bank's all 7.
- On the final views of both levels (top eighth run; runs/rob_top_checks.txt): flat timing passes in both modes at SS and FF, clock insertion and skew pass at SS and FF (64.0 ps at SS), the scan shift passes through all ten chains of the top and the bank's four, the four-state simulation passes, SLVT is 0% at both levels and every n-well reaches a tap. The top's global route has no overflow after 10 extra iterations, and every signoff group but the well item passes at the top (eighth run, whole signoff run).
- **RTL freeze** is declared at commit 59770e8, the last commit that changed `rtl/`. Coverage (100% of lines and branches) runs in CI. No run since has called for an RTL change: the top's setup, whose worst paths run from the bank outputs into the return arbiter, was met by the ECO rounds. Later RTL changes need a reason from a report, a review or a failing test.

What is open (`signoff/pending` lists each with its figure):

- The eighth run's first ECO round stopped twice in its incremental route with DRT-1231 on nets that it had not touched, and routed at the third try; the make target now allows six tries before a whole route. The seventh run's DRT-0206 was not traced, since its log went with the old build folder, and it did not recur in the eighth run.
- `make signoff` has not been run end to end as one command. The eighth run took each of its steps in order from an empty build folder on the committed scripts at 12 threads, with the make targets that it calls: bank views (120 minutes), bank signoff, top synthesis to global route (21), detailed route (41), first ECO round (90, three route sessions), second (35), GDS (6), top signoff (23), the own checks (15, on three cores), and then `make -k checks-bad`, `make mutant-proofs` and `make mutant-proofs-bad`, which all passed. The top's route tries were raised from three to six while its first round's third try ran, which routed, so the committed target would have taken the same path.
- Two mutants of the top's draw survive (28 and 29 in runs/mutants.txt). `make mutant-proofs` (in CI) backs the argument that neither changes an output of `rob_top`, and `make mutant-proofs-bad` shows each of its checks failing on a bad input. For mutant 28 a property check (the pdr engine of yosys-abc, under sby) proves the bank's output queue equal to its mutated copy, with `head_age` compared only while the queue holds an entry; both copies start from the same all-zero state, and that the top reads `head_age` only from a non-empty queue is argued, not checked. For mutant 29 a miter of `rob_top` with the original and the mutated return arbiter side by side is proved by k-induction at depth 4 (sby, smtbmc with yices, 7 s): both copies' outputs and registers stay equal, and no bank holds a queue entry in the arbiter's first cycle after a reset. The bank's entries, dependency matrix, picker and sector storage are cut to free outputs, both copies power up in one state, and `core_rst_n` is asserted at power-up. The assumptions are listed in runs/mutants.txt.
- signoff counts each SRAM at its Liberty's 4.7 mW plus the limits' 1.2 mW, about 5.9 mW against the requirements' assumed 1.2 mW, so the top's power reads 430.8 mW (eighth run, as in the sixth) against the estimate of about 130 mW (`lock_sram_power` in `signoff/pending`).
- signoff's `lvs` item `wells` fails at the top with 1,976 n-wells that reach no tap on the eighth run's GDS (1,952 in whole runs on the sixth run's first, third, fifth and sixth ECO rounds, signoff 1.6d; 1,976 in the fourth run; 1,952 again with the bank's passing run named by the macro's `report` key): it counts the n-wells inside the banks' GDS but not the banks' own tap cells (its list gives the centres of the banks' full-width rows). This is a `tool:` row in `signoff/pending`; our own `make well-taps` (scripts/well_taps.py) stands in and finds every one of the 2,872 n-wells of the top's GDS, the banks' included, on a tap cell, and `make well-taps-bad` fails it with the bank's taps taken out.
- The top's own logic is about twice the requirements' estimate; the locked planned sizes are twice the estimates too, so the size check is looser than the specification.
- The SRAMs are not clocked early as the specification's clock plan intends; their hold is met by buffers instead.
- A review of the later changes found that a core reset pulse shorter than a cycle could restart the top on stale bank reports; the bank reset registers now clear with the synchronizer (design review R3-1). `+test=reset_pulse` fails on the design before that fix and passes now.
