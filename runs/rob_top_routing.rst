rob_top, second to sixth runs to a routed top
=============================================

Both runs start from synthesis of the RTL with the bank reset fix, on the
routed bank's views, with ``make -f flow/top.mk`` on six cores. The bank was
rebuilt from its clock tree on the committed scripts beforehand and gave the
same netlist, DEF, views and GDS content as its signed-off build, and its whole
signoff run was repeated on it (SIGNOFF PASS, ``runs/rob_bank_signoff.txt``).

Second run: taller band, core one row in
----------------------------------------

The first run's global route had overflowed west of the centre and its grid
check had failed, so three things changed:

- the band grew from 70.2 to 77.22 um (286 rows), 203.58 um of die height;
- the core stops one row short of the south and north die edges, since the
  grid built no rail on the die edge and left 12 channel-row taps without
  ground;
- ``post_cts.tcl`` connects the supply pins of the repair's buffers.

Global routing then needed 10 extra iterations instead of 21. The overflow
after the fifth was 17 gcells, one track each, between x = 172 and 195 um,
where the acquire tracker, the return crossbar and the allocation stage meet.
The whole global route stage took 12 minutes instead of 54::

    [INFO GRT-0096] Final congestion report:
    M4             1252747        597765           47.72%             0 /  0 /  0
    M6              817462        325607           39.83%             0 /  0 /  0
    Total          6995426       2165674           30.96%             0 /  0 /  0

Setup was +0.34 ps and hold met its 10 ps margin at global route, but the
report listed 33 slew misses at SS (up to 369 ps against 320 ps), all on
buffers that drive a pair of bank pins (``release_vector``,
``grant_vector`` and ``alloc_ahead`` to banks 0 and 4). A trial on that
database with ``repair_design -slew_margin 20 -cap_margin 20`` cleared every
one at no setup cost.

Detailed routing went from 23,183 violations after the first pass (28,628
in the first run) to 395 after the fourth, and then stalled::

    [INFO DRT-0199]   Number of violations = 98.
    [INFO DRT-0199]   Number of violations = 91.
    [INFO DRT-0199]   Number of violations = 91.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 80.

The report after the tenth pass had 88, of three kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - where
   * - rect-only
     - 39
     - double-width trunk and tap wires where they land on bank clock pins, buffer pins and vias
   * - M6 spacing and shorts
     - 30
     - west and east edge pins on tracks beside the grid's M6 straps, which run to the die edge
   * - M2 to M5 spacing and end of line
     - 19
     - the acquire tracker's corner of the band, and some trunk wires

The run was stopped, since the first two kinds are fixed by the layout and
would have lasted to the router's 64th pass. Fixes for the third run:

- ``pins.tcl`` keeps every edge interval under an M6 strap, widened by
  0.2 um, free of pins (14 straps; in a trial placement none of the 651 M6
  pins lay near one);
- the trunk rule keeps double spacing at the default width;
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 for every repair;
- a new ECO stage (``top-eco``) repairs slew, capacitance and hold on the
  extracted routed top.

Third run
---------

The default-width trunk is slower: the column registers were balanced to
497 to 506 ps at SS after the tree, against 446 to 458 ps in the second run,
and the tree repair inserted 1,613 hold buffers instead of 859. Global
routing again needed 10 extra iterations and ended with no overflow, setup
+0.46 ps, no hold miss within the 10 ps margin and no slew or capacitance
miss (slew slack +25.2 ps).

Detailed routing took 72 minutes and ended with one violation after its
64 passes (21,946 after the first)::

    violation type: Metal Spacing
        srcs: net:core_clk net:ret1_data[176]
        bbox = (0.0000, 101.7280) - (0.1280, 101.7580) on Layer M6

The pin placer put ``ret1_data[176]`` on the M6 track beside the
``core_clk`` pin, which ``pins.tcl`` places by hand. ``pins.tcl`` now keeps
0.2 um on either side of the clock pin free as well; that change came after
this run, which therefore has not been repeated with it.

Extracted (``top-eco``, the extraction of ``5_3_fillcell``), before any ECO::

    worst slack max -28.68
    worst slack min 2.89
    tns max -405.31
    [INFO RSZ-0034] Found 466 slew violations.

The ECO repaired slew and capacitance (95 buffers, 53 resized) and hold
(454 buffers), but its incremental detailed route stopped::

    [ERROR DRT-1231] Pin u_return_crossbar/ret_data\[481\]$_DFF_P_/SE does not have access point

So the top has no ECO'd database, no GDS and no whole signoff run. The next
step is to destroy the wires of the nets at pins without access points as
well and route again, then repair setup (-28.7 ps at SS on extracted wires)
in the same stage.

Fourth run: a new machine, an empty build folder
-------------------------------------------------

The build folder was lost with the machine, so both levels were built again
from the committed files (``make -f flow/flow.mk bank-views``, then
``make -f flow/top.mk top-synth top-floorplan top-place top-cts top-grt
top-route top-eco``). The bank came out with the same figures as its
signed-off build: its whole signoff run gave SIGNOFF PASS, 28 passed, setup
+37.436 ps at SS and hold +14.122 ps at FF (``build/signoff/rob_bank``).

The top differs from the third run only in ``pins.tcl``, which keeps 0.2 um
either side of the ``core_clk`` pin free of other pins. After the tree::

    [INFO FLW-0947] column 0 after repair: registers 502.1 ps, bank flops 501.5 ps
    [INFO FLW-0947] column 1 after repair: registers 497.1 ps, bank flops 499.1 ps
    [INFO FLW-0947] column 2 after repair: registers 503.6 ps, bank flops 498.8 ps
    [INFO FLW-0947] column 3 after repair: registers 493.2 ps, bank flops 496.8 ps

Setup +0.43 ps and hold +9.78 ps after the tree's repair. Global routing
needed 9 extra iterations and ended with no overflow; its repair found 391
slew misses (157 buffers, 107 resized) and ended at setup +0.69 ps and hold
+10.0 ps. Detailed routing took 77.5 minutes (4,650 s) and ended with no
violation after 9 passes (22,006 after the first, then 3,983, 3,458, 269,
70, 6, 1, 1, 0).

Extracted, before the ECO (``5_4_eco_repair.log``)::

    worst slack max -29.86
    worst slack min 0.81
    tns max -449.33
    [INFO RSZ-0034] Found 483 slew violations.

The ECO's repair (``eco_repair.tcl``) inserted 101 buffers and resized 39
cells for slew and capacitance, resized 12 cells for setup (11 of them a
faster threshold voltage), and inserted 405 hold buffers; 557 cells were new,
resized or moved. With the changed nets on global-route estimates it read
setup +5.44 ps and hold +12.02 ps.

The incremental route of such an ECO was tried twice on a copy of the routed
bank (412 hold buffers, 1,885 nets to route again, three threads). The
first try stopped with DRT-1231 in the router's second search-and-repair
pass, 24 minutes in, on ``u_entries.g_entry[24].lanes[9]$_DFF_P_/SI``, whose
net still had its wires when the session began. The second try removed that
net's wires as well, reached 0 violations, and then stopped with DRT-1231 on
another such pin (``u_queue.above_payload[90]$_DFF_P_/SI``). One try per
pin at half an hour each does not converge in the time of a run, so the top's
ECO removes every signal wire and routes the repaired placement whole from
its guides (``TOP_ECO_ROUTE_TRIES`` = 0).

The whole route of the repaired placement took 81 minutes and ended with no
violation after 8 passes (21,990 after the first, then 4,179, 3,466, 302,
61, 9, 7, 0). Extracted, the result was far worse than before the ECO
(``5_4_eco_route_all.log``)::

    worst slack max -268.95
    worst slack min 9.60
    tns max -8852.50

The worst path runs from ``u_fill_crossbar/issue_data[333]`` to
``u_bank4/fill_data[77]`` through ``u_fill_crossbar/wire29924``, an
HB1xp67 that the ECO's slew repair had inserted as a wire buffer: it drives
35.2 fF of routed wire with 823 ps of slew and 355 ps of delay. The ECO
session had not applied the flow's list of cells not to use (the flow's own
stage scripts call ``set_dont_use``; ``eco_repair.tcl`` did not), so the
repairs took the hold cells that the list bars: 29 HB1xp67 as wire buffers
and 405 HB4xp67 as hold buffers. And it had read only the extracted SPEF,
so the nets that the repair created had no wire at all in its timing, and it
read +5.44 ps where the routed result reads -268.95 ps. The GDS of this
database (``top-final``) is the one that the top's first whole signoff run
judged.

``eco_repair.tcl`` now calls ``set_dont_use`` with the flow's list, and
makes the placement estimate before it reads the SPEF, so that changed and
new nets get an estimate of their wire. The ECO was started again from the
routed ``5_3_fillcell`` in a variant of its own (``TOP_VARIANT=eco2``).
The bank's ECO script (``flow/common/eco_hold.tcl``) has the same omission
of ``set_dont_use``; the bank's whole signoff run passes with it, and the
bank was not rebuilt for it in this run.

The second ECO (``TOP_VARIANT=eco2``), with the dont-use list and the wire
estimate, repaired 483 slew misses (101 buffers, 39 resized, all BUF cells),
15 setup endpoints (7 resized) and 403 hold endpoints (405 BUFx2), and read
setup +5.44 ps and hold +12.02 ps before routing. The whole route took 88
minutes (21,917 violations after the first pass, then 3,926, 3,234, 214,
25, 11, 11, 0). Extracted after it (``5_4_eco_route_all.log`` of the
variant)::

    worst slack max -2.86
    worst slack min 10.63
    tns max -4.38

with 14 slew misses left at SS, the worst 357 ps against 320 ps at
``u_fill_crossbar/_6103_/Y``. The misses now lie within the size of the
difference between the ECO's estimate for new wires and their routed
extraction; closing them needs one more repair that keeps the routes, which
the incremental route does not finish (DRT-1231).

Fifth run: top grid at 5.4 um
-----------------------------

The fourth run's whole signoff run read 3.12% of static drop on VDD, worst
at the banks, against the top's 2%. The analysis feeds each bank's power
(50.3 mW from the bank's own run) through its M6 pins, and the drop lies
mostly in spreading each tap's current through the M8 and M9 mesh (1.6 um
straps every 10.8 um, about 2.7 ohm a square for each net) and down the M7
straps. A trial on the floorplan database with the same analysis and the
banks' power gave:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - M8 and M9
     - drop on VDD
   * - 10.8 um
     - 1.6 um every 10.8 um
     - 3.10%
   * - 10.8 um
     - 1.6 um every 5.4 um
     - 2.12%
   * - 5.4 um
     - 1.6 um every 5.4 um
     - 1.63%
   * - 5.4 um
     - 1.7 um every 5.4 um
     - 1.61%

The top's M7, M8 and M9 straps now repeat every 5.4 um, and the power
sources were written again from the new floorplan (495 points on VDD, 435 on
VSS). Placement and the clock tree came out the same as in the fourth run,
since the grid changes only M7 and above. Global routing had no overflow
after 10 extra iterations (M7 has 11% fewer tracks and uses 2% of them), and
detailed routing ended with no violation after 96 minutes, with the CI trial
running beside it. Extracted before the ECO::

    worst slack max -67.02
    worst slack min -0.53
    tns max -958.18

The ECO now also buffers register clock pins over 60 ps at the slow corner
(5 clock nets), and puts a buffer halfway on each net that repair_design
leaves over its slew target, since the fourth run showed that repair_design
did not repair the 13 long nets from the fill crossbar to single bank pins
(363 ps at ``u_fill_crossbar/_6103_/Y`` before the ECO and after it). That
step buffered 287 of 350 drivers. The ECO read setup +12.83 ps and hold
+12.00 ps on estimates, and the whole route ended with no violation.
Extracted after it::

    worst slack max -351.47
    worst slack min 8.43
    tns max -5451.00

with 97 slew misses, the worst 1,087 ps at the input of
``eco_slew_55_buffer30194``, which sits 66 um from its driver
(``u_fill_crossbar/_6109_``, OA21x2). The placement estimate had read these
nets well within the limit; why the routed wire is so much slower was not
found in this run. The halfway buffers were taken out of ``eco_repair.tcl``
after this run, and the 13 nets stay open. The clock pin step was not judged
on its own, because the run's timing failed.

The ir item alone was run on this GDS (``signoff run --only ir`` on a copy
of the configuration naming the variant's files)::

    FAIL  ir           1 of 2 items passed, 433 s
            fail drop/VDD: 8.2701 % (at most 2), 57.9 mV at eco_slew_146_buffer30285 (86.994, 138.24)

VSS drops 1.68%. At the banks VDD drops at most 11.5 mV (1.64%, ``u_bank3``),
as the trial predicted, against 21.8 mV before. The 57.9 mV lie along one
row of standard cells at y = 138.24 um, from x = 6.6 to 87.0 um, which all read
0.642 V: that row's rail is fed only along its own M2 rail, and an ECO buffer
in it draws current through it. Where that row loses its vias to the straps
was not traced in this run; the row is open in ``signoff/pending``.

Sixth run: the committed ECO, and a second round
------------------------------------------------

The fifth run's routed database before its ECO (``5_3_fillcell``, setup
-67.02 ps, hold -0.53 ps extracted) was copied to a variant of its own and
taken through the committed ECO (``make -f flow/top.mk top-eco top-final``):
the clock pin step and the margins of the fifth run, without the halfway
buffers. The result stands in the top's main variant, ``base``, and is the
first GDS of the committed flow. The fourth run's results moved to a variant
``fourth``.

The repair buffered 5 clock nets, repaired slew on 449 nets (102 buffers, 39
resized), setup on 88 endpoints and hold on 427 (428 buffers), and read
setup +12.83 ps and hold +12.00 ps on its estimates. The whole route took
101 minutes and ended with no violation (``5_4_eco_route_all.log``).
Extracted after it::

    worst slack max -52.39
    worst slack min 9.45
    tns max -680.29

with 13 slew misses, all at fill crossbar drivers, the worst 337 ps at
``u_fill_crossbar/_6342_/Y``. The worst path starts at the bank's
``queue_wave1[3]`` (u_bank4, 464.5 ps from its clock pin into 22.9 fF) and
ends at ``u_return_arbiter/available[1]``: after two buffers, a 78 ps wire
to seven arbiter inputs (236 ps of slew at the first), then 520 ps of
arbiter logic. 34 endpoints miss, all in the return arbiter, the acquire
tracker and the centre buffer of the allocation stage.

Whole signoff run on this GDS (``signoff run signoff/rob_top.toml --record``,
``runs/rob_top_signoff.txt``): clocks now pass (the clock pin step ended the
TT clock slew miss), ir passes with 1.88% on VDD and 1.68% on VSS, drc
passes (3 of 3 items, on 223 of the die's 1,113 windows); slack fails (-52.39 ps, 34 endpoints), electrical fails (13 slew
misses at SS), and lvs fails on its wells item, the tool row. The project's
own checks on the run's final views (``make -k checks``,
``runs/rob_top_checks.txt``) pass except flat setup at SS in the functional
mode, -15.5 ps (TNS -72.1 ps), from the centre buffer of the allocation
stage to the acquire tracker: clock insertion 454.9 to 525.8 ps at SS
(skew 71.0 ps) over all 50,721 clock pins, flat hold +9.5 ps at FF, scan
shift through all chains, four-state simulation, SLVT 0% and well taps.

The worst VDD drop (13.2 mV at ``u_fill_crossbar/wire29547``) again lies in
a row of cells along the keep-out of a bank, here the south edge of the band
(y = 65.34 um), where the bank rows' keep-out and the grid's halo around the
banks are both 2.16 um. The rows stop at the keep-out, so the outermost
rows' VDD rails (y = 65.34 and 138.24 um) lie on its edge, and pdngen stops
the M5 VDD straps inside the halo, at 65.857 and 137.723 um: those two rails
get no via to the straps and are fed only along M2 from the channels. VSS
straps reach 65.587 and 137.993 um and feed their rails. The fifth run's
8.27% was the north one of these rails carrying an ECO buffer.

pdn.tcl now gives the bank grid a halo one row (0.27 um) smaller in y than
the keep-out, so that the M5 VDD straps run to 65.317 and 138.263 um. On a
floorplan of that grid (variant ``pdnfix``) each of the two rails has 295
vias, where it had none; global routing of that variant had no overflow,
and it read setup +1.43 ps at global route. Its detailed route was stopped
after 18 minutes to leave memory for the ECO rounds below, so the grid
change has not been routed or judged by signoff.

Second ECO round
~~~~~~~~~~~~~~~~

``top-eco2`` repairs the routed first round on its own extraction and routes
only the nets that it changes (three incremental tries before a whole
route). Its first try stopped at once with EST-0104 (inconsistent
parasitics state) at the first repair; the same database repaired without
error when the incremental global route was started before the parasitics
were set, and ``eco_repair.tcl`` now starts it there. The round buffered 2
clock nets, repaired slew on 382 nets (27 buffers, 7 resized), setup on 116
endpoints (22 resized, 1 buffer) and hold on 62 (62 buffers): 121 cells new,
resized or moved and 485 nets to route again. It read setup +12.80 ps and
hold +12.00 ps on its estimates. The incremental route finished at its first
try, in 58 minutes, with no violation (``5_5_eco2_route_1.log``), and read::

    worst slack max -41.91
    worst slack min 9.96
    tns max -568.86

The worst path is the same one: the repair had upsized one AND gate on it,
and left the bank output's 22.9 fF net (464.5 ps from the clock) and the
80 ps wire from ``u_return_arbiter/wire30136`` to its seven loads as they
were. Both rounds read about 55 to 65 ps more slack on their estimates than
the routed result shows.

Third ECO round
~~~~~~~~~~~~~~~

``top-eco3`` repairs the routed second round the same way, with one more
step ahead of the repairs: each bank output whose setup slack is under the
margin gets a BUFx12f at its pin, so that the bank's output cell drives only
the buffer's input. It buffered 2 clock nets and 10 bank outputs; setup
repair then began at +3.98 ps on its estimates (from -41.91 ps) and resized
12 cells, and hold took 11 buffers: 34 cells new, resized or moved and 121
nets to route again. The incremental route finished at its first try in
59 minutes with no violation (``5_6_eco3_route_1.log``) and read::

    worst slack max 2.75
    worst slack min 12.00
    tns max 0.00

The 13 slew misses at the fill crossbar drivers are unchanged (at most
337 ps). These three rounds ran on the scripts as they stood at each round:
the first with the incremental global route started after the parasitics
and without the bank output step, the second without the bank output step.
``make`` now runs all three rounds with both, which has not been run from
the first round on.

signoff on the third round's GDS (``signoff run --only
slack,electrical,clocks,ir``, ``build/signoff/rob_top_eco3``)::

    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    OPEN  electrical   11 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    figures: period_ns=1.176 setup_slack_ns=0.002753 hold_slack_ns=0.01141

Setup is met at every corner and mode (+2.75 ps at SS), hold +11.4 ps, and
the drop is 1.86% on VDD and 1.68% on VSS. ``signoff run --only
routing,grid`` on the same GDS (``build/signoff/rob_top_eco3r``) passes
both (6 of 6 and 7 of 7 items). drc, lvs and the other groups were not run
again on this GDS; the round changed 34 cells and routed 121 nets with no
router violation.

Flat timing on the third round's final views (``make flat-timing`` on the
views of ``signoff run --only parasitics``, ``runs/rob_top_checks.txt``)
misses setup at SS in the functional mode by 15.7 ps (TNS -231.5 ps), from
the input ``miss_ready`` to ``u_miss_buffer/data[154]``; hold (+11.5 ps at
FF), setup at FF and the shift mode pass. signoff on the top alone reads
+2.75 ps on the same GDS; the cause of the difference on this path, which
no bank touches, was not traced in this run.

A whole signoff run on the third round's GDS (``runs/rob_top_signoff.txt``)
then passed 27 groups, drc, routing, mutants and coverage among them, and
left open only electrical (the 13 slew misses) and the lvs item ``wells``
(1,952, the ``tool:`` row, tried again with signoff 1.6d).

Why flat timing differs
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register clock pin nearest the mean clock
arrival over all registers (``at_mean_arrival``). On the top alone with the
bank views, the registers are the top's own, and the pin chosen is
``u_return_crossbar/west_sector[597]``. Flat, the banks' 43,000 flops
dominate the mean, and ``flat_timing.tcl`` (which now prints the pin) chose
``u_bank0/u_dependency...waiting`` at 502.6 ps. The top's registers are
clocked earlier than the banks' flops, so every input path into a top
register has less time flat, about 38 ps on the ``miss_ready`` paths
(+22.0 ps on the top alone, -15.7 ps flat).

Fourth ECO round
~~~~~~~~~~~~~~~~

``top-eco4`` adds one step and a larger margin:

- Each output whose slew at SS is over 290 ps gets a BUFx6f at its own pin.
  The 13 misses were OA21x2 cells of the fill crossbar (the only size of
  that function), each driving about 130 um and 39 fF of wire to one bank
  pin, with 88 ps or more of setup slack. repair_design counted 358 such
  nets as repaired in the third round without changing a cell.
- Setup is repaired with a margin of 45 ps, to cover the 38 ps by which
  flat timing reads input paths worse.

It buffered 105 outputs and 52 bank outputs, resized 69 cells and read
+45.39 ps on its estimates; 224 cells new, resized or moved and 756 nets to
route again. The incremental route finished at its first try in 49 minutes.
signoff on its GDS (``--only parasitics,slack,electrical,clocks,ir``,
``build/signoff/rob_top_eco4``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rob_top:electrical: remove the row
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.013717 ns (at least 0), u_bank4/queue_wave1[2] to u_return_arbiter/available[1]$_SDFF_PN1_/D; 7 of 14680 endpoints miss, by 0.04901 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed

No pin is over the slew limit any more, and flat timing in the functional
mode at SS passes at +5.9 ps (``u_alloc_stage/u_centre_buffer/out_data[94]``
to ``u_acquire_tracker/unreleased[89]``; the ``miss_ready`` paths are no
longer the worst). Setup on the top alone fell to -13.72 ps: the bank
output step had put a second BUFx12f in front of each of seven that the
third round had placed at the same pins, which added 22 ps up to
``u_return_arbiter/wire30135`` on the worst path::

    third round    u_bank4/queue_wave1[2] -> eco_bank_8_buffer -> ... wire30135/Y at 873.7 ps
    fourth round   u_bank4/queue_wave1[2] -> eco4_bank_34_buffer -> eco_bank_8_buffer -> ... wire30135/Y at 895.7 ps

The step now leaves a bank output alone when its only load is a buffer
within 10 um of the pin.

Fifth ECO round
~~~~~~~~~~~~~~~

``top-eco5`` took out the seven stacked buffers (by hand in the database:
``remove_buffers`` stopped with GRT-0703 on the incremental global route),
buffered 15 more outputs over 290 ps and read +45.20 ps on its estimates;
38 cells new, resized or moved and 168 nets to route again. The incremental
route finished at its first try in 46 minutes (30.1 GB peak) and read::

    worst slack max 14.60
    worst slack min 12.01
    tns max 0.00

The whole signoff run on its GDS (``runs/rob_top_signoff.txt``) passes 28
groups and leaves open only the lvs item ``wells`` (1,952, the ``tool:``
row): setup +14.6 ps at SS, hold +11.0 ps at FF, no slew or capacitance
miss, drop 1.87% on VDD and 1.68% on VSS, mutants 28 of 30 with the new
bench. Our own checks on its views (``runs/rob_top_checks.txt``) pass flat
timing in both modes at SS and FF (setup +8.7 ps at SS, from ``miss_ready``),
both scan shifts, the four-state simulation, SLVT (0%) and the well taps.
The clock tree check fails at SS:

    every sink             count  50721  min  451.8  mean  509.8  max  590.1  spread  138.3 ps
    FAIL skew SS 138.3 ps, from 451.8 to 590.1 (at most 100)

The clock pin step counts the banks' clock pins among the register clock
pins, since the bank views make them registers. Their slew at SS was over
60 ps, and every round put one more buffer in front of some of them: five
in front of ``u_bank2/clk`` (about 80 ps), four in front of ``u_bank6``.
signoff's clocks group judges slew at TT, and the bank pins pass it without
the buffers. The step now leaves block pins alone, and a new step takes out
each ECO clock buffer that feeds only bank clock pins (ten), which gives the
banks the tree that CTS built. That is the sixth round (``top-eco6``).

Sixth ECO round
~~~~~~~~~~~~~~~

The first try stopped with EST-0104 at repair_design after the clock
buffers were taken out; setting the parasitics again after that step (the
placement estimate, then the extraction) cleared it. The round took out ten
clock buffers and changed nothing else of note: 14 cells new, resized or
moved, 62 nets to route again, +54.42 ps on its estimates. The incremental
route finished at its first try in 42 minutes (27.5 GB peak) and read
+14.22 ps and hold +11.58 ps.

The whole signoff run on its GDS (``runs/rob_top_signoff.txt``) again
passes 28 groups with only the well item open: setup +14.2 ps at SS, hold
+11.6 ps at FF, drop 1.87%. Every own check passes on its views
(``runs/rob_top_checks.txt``)::

    every sink             count  50721  min  450.2  mean  476.2  max  505.1  spread   54.9 ps
    PASS skew SS 54.9 ps, from 450.2 to 505.1 (at most 100)
    PASS skew FF 48.7 ps, from 285.4 to 334.1 (at most 100)
    PASS setup func SS WNS 15.9 ps TNS 0.0 ps
    PASS hold func FF WNS 9.2 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS, ps
     - hold at FF, ps
     - slew misses
     - flat setup at SS, ps
     - skew at SS, ps
   * - third
     - +2.75
     - +11.4
     - 13
     - -15.7
     - not run
   * - fourth
     - -13.72
     - +11.0
     - 0
     - +5.9
     - not run
   * - fifth
     - +14.6
     - +11.0
     - 0
     - +8.7
     - 138.3
   * - sixth
     - +14.2
     - +11.6
     - 0
     - +15.9
     - 54.9

Flat hold at FF is +9.2 ps, against +11.6 ps on the top alone with the
bank views.

Seventh run: the grid's halo fix, routed
----------------------------------------

The variant ``pdnfix`` (floorplan to global route on the committed
``pdn.tcl``, with the banks' grid halo one row smaller in y) was taken
through detailed routing (``make -f flow/top.mk top-route
TOP_VARIANT=pdnfix``). The route took 89 minutes (23.9 GB peak) and ended
with no violation. Extracted before any ECO::

    worst slack max -26.46
    worst slack min 3.93
    tns max -808.87

That is 40 ps better than the fifth run's routed database (-67.02 ps).

The first ECO round then ran with the committed scripts and every step from
the start (``make -f flow/top.mk top-eco``): 1 clock net and 28 bank
outputs buffered, slew on 443 nets (94 buffers, 36 resized), 87 outputs over
290 ps buffered at their pins, setup on 491 endpoints (41 resized, 2 cloned,
1 pin swap) and 407 hold buffers. That is 696 cells new, resized or moved and
2,631 nets to route again, with +47.78 ps and +12.00 ps on the estimates.
The round now routes incrementally. Its route took 69 minutes and ended
with no violation, and then the check that every net has a wire stopped it
before the database was written, without naming a net.
``eco_route.tcl`` now names such nets and writes the database first. A
second try of the same route (70 minutes, again no violation) named one
net, ``core_clk``, from the port to the trunk's root buffer. A changed cell
beside ``clock_trunk_root`` had put that net among the neighbours' nets
whose wires are removed. The net has its global-route guides and the
trunk's double-spacing rule, and the router left it without a wire, for a
reason that its log does not give. The ECO now leaves a neighbour's nets that
carry a non-default rule as they are routed, and the round was started
again on that script (the same repair, 2,629 nets to route). That third
try came down to 3 violations by its fifth pass and then stopped with
DRT-0206 (checkConnectivity error), an error inside the router, after about
80 minutes. The cause was not traced in this run. No routed ECO round of
the seventh run exists yet, and signoff has not judged any of it.

The flow in ``flow/top.mk`` is now two ECO rounds, both incremental and both
with the 45 ps setup margin, in place of the sixth run's six. The sixth
run's rounds remain the signed-off layout above, made with the scripts as
they stood at each round.

Eighth run: the whole flow on the rebuilt bank
----------------------------------------------

The build folder was empty at the start of this run, so the bank was rebuilt
first (its hold ECO now uses BUFx2, runs/rob_bank_first_pass.rst) and the top
was taken from synthesis through both ECO rounds with ``make`` on the
committed scripts, at 12 threads (``TOP_CORES``). The seventh run's
``DRT-0206`` log was lost with the old build folder, so its cause stays
untraced. Two changes of this run may bear on it. The ECO now also routes again every net
that gained or lost a pin, which the seventh run's repair did by one pin swap
and two clones while it left those nets' wires in place. A route session
that stops without a pin to add now goes on to the whole route at once.

Global route had no overflow after 10 extra iterations, with +0.9 ps setup
and +10.0 ps hold on its estimates. Detailed routing took 41 minutes (26.0 GB
peak) and ended with no violation. Extracted before the ECO::

    worst slack max -32.50
    worst slack min 4.73
    tns max -295.89

The first ECO round buffered 1 clock net and 23 bank outputs, repaired slew
on 426 nets (92 buffers, 41 resized), buffered 101 slow outputs at their
pins, repaired setup (67 resized, 2 buffers, 1 pin swap, 1 clone) and
inserted 393 hold buffers. That is 721 cells new, resized or moved and 2,726
nets to route again, with +46.43 ps and +12.00 ps on the estimates. Its
incremental route stopped twice with DRT-1231 on nets that the ECO had not
touched, ``u_alloc_stage/free[48]$_SDFF_PN1_/SE`` and then
``u_alloc_buffer/out_data[5]$_DFFE_PP_/D``, after 17 and 25 minutes. The third session, with both nets routed again, ended with no violation
after 36 minutes::

    After the ECO
    worst slack max 30.37
    worst slack min 8.11
    tns max 0.00

The make target allowed three tries at the time. The third stop would have
led to a whole route, which lost 65 ps in the sixth run, so the flow now
allows six (``TOP_ECO_ROUTE_TRIES``).

The second round, on the first round's extraction, buffered 12 slow outputs
and repaired hold back to its 12 ps margin: 73 cells and 264 nets to route
again, with +45.41 ps and +12.01 ps on the estimates.
Its route ended with no violation at the first try::

    After the ECO
    worst slack max 29.85
    worst slack min 10.56
    tns max 0.00

Fill, the final report and the GDS followed (``make -f flow/top.mk
top-final``), and the whole signoff run on it gives SIGNOFF OPEN with 29
groups passing and only the ``lvs`` item ``wells`` open, the ``tool:`` row
in ``signoff/pending`` (1,976 n-wells on this GDS). ``record`` passes, so
the figures lie within 2% of those recorded from the sixth run.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth run, sixth ECO round
     - eighth run, second ECO round
   * - setup slack, func, SS
     - +14.2 ps
     - +29.9 ps (a ``u_bank4`` output to ``u_return_arbiter/last_granted[6]``)
   * - hold slack, FF
     - +11.6 ps
     - +10.6 ps
   * - static IR drop, VDD and VSS
     - 1.87%, 1.68%
     - 1.64%, 1.68%
   * - clock skew (signoff, top)
     - -
     - 47.7 ps
   * - placed cells, utilization
     - -
     - 41,371, 61.2%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - power
     - 430.8 mW
     - 430.8 mW

The VDD drop now peaks at ``u_bank3`` (11.5 mV), and the cell rows along the
banks' keep-out, which the committed grid feeds, drop at most 3.5 mV (0.50%,
``ir/VDD.voltage.csv``).
