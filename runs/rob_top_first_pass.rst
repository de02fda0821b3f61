rob_top, first pass from synthesis to routing
=============================================

The first run of the top on the routed bank's views (``build/views``: LEF,
Liberty at SS, TT and FF, GDS), from synthesis on the committed RTL. It was
built with ``make -f flow/top.mk`` (``top-place``, ``top-cts``, ``top-grt``,
``top-route``) on six cores, and was stopped in the second pass of detailed
routing (below). The picture (``rob_top_first_pass.png``, from
``top-picture`` with ``TOP_PICTURE_ODB`` set to the global-route database)
shows the placed cells in the band between the two rows of banks.

Placement
---------

Synthesis gave 32,474 cells with the eight banks as macros. Placement ended at
43,590 instances and 62.8% utilization of the core (cells, taps and banks).
At the slow corner the functional paths had +9.3 ps of setup slack and no
negative TNS. The flow's own constraints leave ``scan_en`` free and time it at
one ``core_clk`` cycle, which read -281.2 ps on 498 scan enables across the
band::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_fill_crossbar/issue_data[476]$_DFF_P_
                         -281.2   slack (VIOLATED)

``scan_en`` is static in the functional mode and shifts at 10 ns, so the top's
repair constraints (``flow/rob_top/flow.sdc``) drop its setup check and keep
its hold check. The sign-off constraints are unchanged.

Clock tree
----------

The tree follows the specification (section Clocks). ``clock_trunk.tcl``
takes every ``core_clk`` sink off the port net and places a trunk of 10
LVT BUFx12f: the root at the west pin, two repeaters along the band's middle
(about 88 um apart), the centre buffer, two half-way buffers and four column
taps. The trunk was placed by the script, but its wires were left to the
router rather than fixed on M6 as the specification plans. Each tap drives
its two bank clock pins directly and, through a delay branch, a net that the
tree builder clocks for the column's registers (``-clk_nets``). The trunk nets
have a double width and spacing rule.

The bank's Liberty view gives 152.9 to 207.6 ps from its clock pin to its
flops at SS. ``post_cts.tcl`` lengthens each delay branch until the column's
registers are within half a buffer of the bank flops (pin arrival plus
180.3 ps)::

    [INFO FLW-0946] column 0: 4 delay buffers, registers 456.1 ps, bank flops 453.9 ps
    [INFO FLW-0946] column 1: 2 delay buffers, registers 445.1 ps, bank flops 450.3 ps
    [INFO FLW-0946] column 2: 5 delay buffers, registers 446.3 ps, bank flops 451.3 ps
    [INFO FLW-0946] column 3: 3 delay buffers, registers 450.2 ps, bank flops 450.0 ps

The centre units lie between columns 1 and 2, so column 1 took 2,218 registers
and column 2 only 166. Timing repair after the tree went from -52.1 ps of setup
and -15.5 ps of hold to +0.8 ps and +10.0 ps (worst of SS and FF), with
1,031 hold buffers, most of them on the fill and allocation skid buffers.

Global route
------------

Routing used M2 to M7. The band overflowed horizontally just west of the
centre, in column 1's part of the band (x = 180 to 220 um), over its whole
height. The router cleared it with its extra iterations, which took
23 minutes
(``reports/.../congestion-N.rpt``):

.. list-table::
   :header-rows: 1

   * - after extra iteration
     - gcells over capacity
     - total overflow
   * - 5
     - 208
     - 255
   * - 10
     - 121
     - 127
   * - 15
     - 74
     - 77
   * - 20
     - 3
     - 3
   * - 21
     - 0
     - 0

::

    [INFO GRT-0096] Final congestion report:
    M4             1155861        624876           54.06%             0 /  0 /  0
    M6              754735        354734           47.00%             0 /  0 /  0
    Total          6435180       2233530           34.71%             0 /  0 /  0

So the 70.2 um band routes, but with no margin in that stretch. Each
overflowing gcell was short by one or two tracks of about 20, so about 10%
more band height (about 77 um) would give the margin that design review DR-9
asks for. ``rob_top_congestion.png`` (``top-congestion-map``, with
``TOP_CONGESTION_DEF`` set to the DEF that sign-off wrote from the clock-tree
database) shows the overflow markers after the fifth extra iteration over the
banks.

Repair on the global-route parasitics then took another 30 minutes: 428
buffers for slew and capacitance, and setup repair from -262.4 ps (355
endpoints, mostly fill data into bank 1 and 4 that the router had detoured)
to -39.9 ps on one endpoint::

    final |  22 |  230 |  39 |  2 |  29 |  +0.0% |  -39.850 | ... |  1 | u_bank1/fill_data[105]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair stopped at +3.3 ps against its 10 ps margin, on a scan shift path
(``u_return_crossbar/ret_data[209]`` SI), after more than 500 rounds on that
one endpoint. The whole global route stage took 54 minutes.

Clock insertion
---------------

Arrivals on the global-route database with placement parasitics, one corner
a session, in a scratch STA run. Bank flops are taken as the
bank pin arrival plus the clock tree path range of the bank's Liberty view, so
these are estimates that rest on the bank's abstract.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - bank clock pins (8)
     - 269.7 to 273.8 ps
     - 167.1 to 169.5 ps
   * - bank flops and SRAM pins, from the view
     - 422.6 to 481.8 ps
     - 258.6 to 304.3 ps
   * - top registers (5,545)
     - 436.8 to 464.9 ps
     - 262.1 to 290.2 ps
   * - all sinks, spread
     - 59.2 ps
     - 45.7 ps

The latest sink is at 481.8 ps against the 595 ps cap, and the spread is
within 100 ps at both corners. The project's two-level check
(``scripts/clock_tree.tcl``) needs each level's sign-off parasitics and was not
run.

Sign-off checks on the clock-tree database
------------------------------------------

The whole sign-off run needs the final database. Ahead of it, the checks that
read only the netlist and placement were run on ``4_cts.odb`` with a scratch
configuration (a copy of ``signoff/rob_top.toml`` with that database and the
entries proposed for it: crossings, unread APB inputs and the M9 tap sources).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, placement, macros
     - pass
   * - crossings
     - pass, 8 of 8 items (6,946 crossings unlisted before the entries)
   * - grid
     - fail, 5 of 7 items

The grid failures::

    fail pins: 3164 supply pins are on no net of their kind (global_connect ties cells that were added late): hold28612/VDD, ...
    fail connected/VSS: 12 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_1453/VSS, PHY_EDGE_ROW_0_2_Right_1695/VSS, ...

The first is the hold buffers added after the tree, which the final report's
``global_connect`` ties. The second is a fault of the grid: the well taps at
both ends of the bottom and top rows of the three channels between bank
columns (for example ``PHY_EDGE_ROW_0_2_Left_1453`` at x = 126.36 um, y = 0)
are cut off on VSS. Their VSS rail lies on the die edge, and the router's
``GRT-0041`` warnings report VSS shapes outside the die, so the rail's vias to
the straps are the likely cause. This was not confirmed.

Bank views
----------

The bank's views in ``build/views`` were written again at 02:47 UTC, after the
bank's hold ECO, while this run was in global routing. Synthesis, placement,
the tree and global routing used the earlier views, which were not kept. The
abstract is unchanged as far as the ``macros`` check sees it (size, pins and
obstructions pass against the new LEF), and the clock tree path of the SS view
moved from 152.9 to 207.6 ps to 152.9 to 208.1 ps. The next run starts from
the new views.

Detailed routing
----------------

Detailed routing was limited
(``DETAILED_ROUTE_END_ITERATION=1`` on the command line, not in the
configuration). The first pass took 21.7 minutes on six threads, with the band
last and slowest, and left 28,628 violations, mostly on M2 to M4::

    Completing 50% with 11454 violations.
    Completing 100% with 19670 violations.
    [INFO DRT-0199]   Number of violations = 28628.
    Short                0   3001    132    740     12    855     31    173     28    218     11      2
    eolKeepOut           0   5663      0   1379      0   1366      0    102      0     10      0      0
    Total wire length = 1273084 um.
    Total number of vias = 601084.

M7 carries only 13,275 um of the 1.27 m of wire, so the band's horizontal
buses stay on M2, M4 and M6. The second pass reached 10% in 3.4 minutes and
was stopped there, so no routed
database was written. The bank's first pass left 12,152 violations, and it took
four more passes to reach none, so the top will take several more.

Results
-------

Figures from the flow's own reports. Setup is at SS. Hold is the worst of SS
and FF in the flow's two-corner session, on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - std cells
     - utilization
   * - placement
     - +9.3 ps (functional)
     - 0
     - +14.7 ps (ideal clocks)
     -
     - 43,582
     - 62.8%
   * - clock tree, after repair
     - +0.8 ps
     - 0
     - +10.0 ps
     -
     -
     -
   * - global route, after repair
     - -41.1 ps
     - -41.1 ps
     - +3.3 ps
     - 0 (255 after 5 extra iterations)
     - 45,973
     - 63.1%
   * - detailed route, first pass
     -
     -
     -
     - 28,628 violations
     -
     -

Not reached or not run
----------------------

- Detailed routing to zero violations, fill, the final report, the GDS with
  the banks merged, and the layout picture of the routed top.
- ``signoff run signoff/rob_top.toml``: no group of it ran on a final database.
  Timing, routing, antenna, power, ir, drc and lvs were not run at all.
- The two-level clock check (``scripts/clock_tree.tcl``) and flat timing.
- The one setup miss at global route (``u_bank1/fill_data[105]``, -39.9 ps) and
  the hold shortfall against the 10 ps margin (+3.3 ps on a scan shift path)
  are open.
- The channel-edge taps cut off on VSS (above) are open.
- The ``core_clk`` pin lay 0.064 um outside the die (``GRT-0036``), because
  ``pins.tcl`` placed its centre on the edge. ``pins.tcl`` now places it half a
  pin length inside. This run's global-route database was patched the same way
  before detailed routing (``build/rob_top/pin_patch.tcl``, a one-off).
