rob_bank, first pass to GDS
===========================

The first full run of the bank partition, from synthesis to GDS, at 29 entries
with the queue room taken out of the release loop. It was built with
``make -f flow/flow.mk bank-views`` on six cores, and judged with
``signoff run signoff/rob_bank.toml`` as a whole run. The picture
(``rob_bank_first_pass.png``, from ``make -f flow/flow.mk bank-picture``) shows
the routed bank on M4 to M6, with the seven SRAMs along the south edge.

Clock tree
----------

The tree was tried first on the placement of the earlier 32-entry bank. The
stock tree built from RVT BUFx24 and reached a mean insertion of 300 ps at SS.
With LVT BUFx12f alone and clock wires estimated on M5, the same placement gave
218 ps (199 to 236 ps), so the tree uses that buffer only.

The SRAM clock pins are taken off the clock before the tree is built and put
back afterwards. Two faults in the first version of the hook showed in its own
log lines on that placement:

- Two SRAMs were hung on the branch below an entry clock gate::

    [INFO FLW-0933] u_storage.g_macro\[5\].u_sram.u_macro/wclk on clknet_2_2_0_u_entries.g_entry\[2\].gated_clk ...

  A leaf now qualifies only if its branch reaches the clock port through
  buffers alone.
- With the pins wired straight to the net above a leaf buffer, three SRAMs
  (150 fF) sat on one branch, which reached 376 ps, and hold repair added 4,636
  buffers. Each SRAM now has a clock buffer of its own, fed two levels above the
  leaf. At 29 entries, hold repair after the tree then added 2,078 buffers.

On the routed bank the SRAM clock pins arrive at 207 to 215 ps at SS, against
a flop mean of 210 ps. The 50 fF on each SRAM buffer costs about as much as the
level it skips, so the SRAMs are not clocked early as the specification
(section Clocks) plans, and their hold is met by repair buffers instead.

Routing and hold
----------------

Global route had no overflow (40% of the resources used) and +45.6 ps of setup
slack. Detailed routing took 47 minutes and went from 12,152 violations
after the first pass to none after the fifth::

    [INFO DRT-0199]   Number of violations = 12152.
    [INFO DRT-0199]   Number of violations = 2161.
    [INFO DRT-0199]   Number of violations = 1718.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 0.

The first sign-off run read hold at FF on extracted parasitics as 2.7 ps, on
scan shift paths between entry flops (``g_entry[1].lanes[23]`` QN to
``g_entry[17].lanes[23]`` SI), while the flow had repaired to 10 ps on
estimated parasitics. That leaves too little for flat timing at the top, which
reads hold inside a block a few ps worse. A hold ECO (``flow/common/eco_hold.tcl``)
now runs on the routed database: it extracts in an OpenROAD run of its own, repairs
hold to 15 ps on that extraction with every existing cell locked, and routes
the 2,015 changed nets again::

    [INFO RSZ-0046] Found 974 endpoints with hold violations.
    [INFO FLW-0951] 1009 cells new, resized or moved; 2015 nets to route again
    After the hold repair
    worst slack max 37.44
    worst slack min 14.12

Results
-------

Figures from the two sign-off runs (``build/rob_bank/signoff/report.json``).

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the hold ECO
   * - setup slack, func, SS
     - +65.9 ps
     - +37.4 ps
   * - hold slack, FF
     - +2.7 ps
     - +14.1 ps
   * - hold slack, TT and SS
     - +15.1 ps, +28.7 ps
     - +25.5 ps, +36.8 ps
   * - mean clock arrival, SS and FF
     - 210 ps, 123 ps
     - 210 ps, 123 ps
   * - clock skew
     - 41.4 ps
     - 41.8 ps
   * - clock pin slew at TT (limit 60 ps)
     - 57.0 ps
     - 57.4 ps
   * - port register spread (limit 58.8 ps)
     - 21.4 ps
     - 21.6 ps
   * - placed cells, utilization
     - 24,942, 65.0%
     - 25,951, 66.4%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - static IR drop (limit 1%)
     - 0.84%
     - 0.84%
   * - power
     - 50.3 mW
     - 50.3 mW

Setup is now worst on the write data of SRAM 6 (``fill_entry_q[3]`` to
``wdata_in[41]``), which carries hold buffers. The latest flop clock pin
arrives at 251 ps at SS with the late derate, which with the 265 ps planned to
the bank pin stays under the 595 ps cap.

Hold ECO with the barred-cell list
----------------------------------

The hold ECO above ran in a session that had no barred cells, so all 1,009
of its buffers were HB4xp67, which the flow's list bars. The ECO now sets the
list, writes the repaired placement, and routes it in sessions of their own
(``flow/common/eco_route.mk``), as the top's ECO does. The bank was rebuilt
from an empty build folder on that flow at 12 threads (the flow's pinned
count since commit 508fafd). Synthesis to detailed routing gave the same
router passes as the run above (12,152 violations down to none in five
passes, 38 minutes) and +69.28 ps setup and +2.73 ps hold on extraction.

The repair again found 974 hold endpoints and inserted 1,009 buffers, now
BUFx2 (no HB cell is left in the bank). With the nets of cells beside a
changed cell, 4,034 nets were routed again. The first two incremental tries
stopped in their second search-and-repair pass with DRT-1231, at
``u_entries.g_entry[24].lanes[9]$_DFF_P_/SI`` and then at
``u_queue.above_payload[90]$_DFF_P_/SI``. Neither flop nor its scan net had
been touched by the ECO. The third try, with both nets' wires removed as
well, routed with no violation in 29 minutes::

    [INFO DRT-0199]   Number of violations = 7810.
    [INFO DRT-0199]   Number of violations = 646.
    [INFO DRT-0199]   Number of violations = 445.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    After the ECO
    worst slack max 70.66
    worst slack min 12.80

The whole signoff run on the rebuilt bank gives SIGNOFF PASS
(``runs/rob_bank_signoff.txt``, figures in ``runs/signoff.csv``). The first
run on it failed only ``record``, since its figures moved from the recorded
ones (setup +67.3 ps against +37.4 ps), and was run again with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - HB4xp67 hold buffers
     - BUFx2 hold buffers
   * - setup slack, func, SS
     - +37.4 ps
     - +67.3 ps
   * - hold slack, FF, TT and SS
     - +14.1, +25.5, +36.8 ps
     - +12.8, +24.7, +35.9 ps
   * - clock skew, clock pin slew at TT
     - 41.8 ps, 57.4 ps
     - 41.7 ps, 56.8 ps
   * - placed cells, cell area
     - 25,951, 4,147.6 um2
     - 25,951, 4,118.1 um2
   * - static IR drop, power
     - 0.84%, 50.3 mW
     - 0.84%, 50.3 mW

The write data of SRAM 6, which bound setup with the HB4xp67 buffers, no
longer does. The worst setup path is now the input ``queue_pop`` to
``u_queue.above_payload[101]``, within the port budget. Hold at FF is
1.3 ps lower and keeps 12.8 ps for flat timing at the top.

What failed and what was not checked
------------------------------------

- Every check of the whole run passed except ``record``, because
  ``runs/signoff.csv`` has no row for rob_bank yet. The verdict is therefore
  SIGNOFF FAIL.
- Paths through the SRAMs, and the power and IR drop, are estimates, because
  the SRAM has a typical timing view only and its power is the 1.2 mW assumed.
- DRC ran on 36 of the die's 91 windows, and the SRAMs are black boxes to it
  and to LVS.
- Flat timing with the top was not run, since the top is not routed yet.
- Clock pin slew is 2.6 ps under its limit, on the gated entry branches.
