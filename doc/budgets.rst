Digenite-ROB budgets
====================

``rob_top`` is closed against the chip through the port budgets of the specification, and each of its eight ``rob_bank`` instances is closed against the top through one set of bank port budgets, so that the bank is hardened once and placed eight times. A budget is the delay allowed outside a level's ports. It counts from the mean clock arrival at the registers behind the ports, and the 35 ps setup uncertainty is counted once, inside. What the 1,176 ps period leaves after the budget and the uncertainty is the inside share. Clock insertion and static IR drop are shared out between the two levels in the same way, because both add up along the way from the chip to a bank cell.

Typed figures below come from the closure run, one ``make signoff`` at commit 7ef7db5, that is, from the final views of its whole signoff runs at both levels. Each figure names the check that made it. The tables of flat timing by interface are generated from the reports of that check and name their own run. One figure, the edge on the fill select wire, is the eighth run's, whose top differs from the closure run's only in its tap cell master.

Top ports
---------

The top budgets are the specification's (Digenite-ROB specification, section Port budgets). The L1 tag stage and the register file are adjacent on the west edge, so allocation and return get the shortest budgets. The L2 interface lies across the multiprocessor on the east edge. APB gets half of its own 10 ns period.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
     - register at the port
   * - allocation inputs, ``alloc_ready``
     - 470 ps
     - 1,176 - 35 - 470 = 671 ps
     - skid buffer, west edge
   * - return outputs, ``ret0_credit``, ``ret1_credit``
     - 530 ps
     - 611 ps
     - port register, west end of the band
   * - fill inputs, ``fill0_ready``, ``fill1_ready``
     - 650 ps
     - 491 ps
     - skid buffers, east edge
   * - miss outputs, ``miss_ready``
     - 650 ps
     - 491 ps
     - miss buffer, east edge
   * - APB
     - 5,000 ps
     - 10,000 - 35 - 5,000 = 4,965 ps
     - configuration block, west edge

``miss_ready`` is the one input that acts in its own cycle. It pops the miss buffer, so its 491 ps carry the pop logic and not only a register. The minimum delays are zero. In the ``shift`` mode every port has 5,000 ps, half the 10 ns shift period. The ``core_clk`` scan ports have 588 ps (half the core period) in the ``func`` mode, where only their hold is checked, since setup is the shift mode's.

Bank ports
----------

Derivation
~~~~~~~~~~

The banks stand in four columns on either side of the central band, every bank's ports face the band, and the top's units that talk to them (allocation stage, fill crossbar, acquire tracker, return arbiter) sit at the centre of the band. The one set of budgets must hold at the worst of the eight positions, which is the far end of an outer column:

- along the band, half the top's width less the keep-out, 525.74 / 2 - 2.16 = 261 um
- across it, half the band, 77.22 / 2 = 39 um
- about 300 um in all

The plan sized the budgets from estimates (Digenite-ROB specification, section Port budgets): about 370 ps from a band register to the farthest bank pin (70 ps from clock to output and about 1 ps/um of buffered wire at SS), and up to about 700 ps after a bank pin for the arbiter's decision or the distributed return mux. Release 1.0 gave the top 650 ps on the registered inputs and 800 ps on the outputs from them, and the top overran both (section Results).

For release 1.1 we derived them again from the top as measured, at the worst of the eight instances. The top was taken to global route on the views of the first release 1.1 bank layout, with the centre region and the pin limits in place (bank budgets at global route run record, section Top on the release 1.1 bank). At SS:

.. list-table::
   :header-rows: 1

   * - bank ports
     - worst instance
     - top's part, measured
     - bank's part, measured
   * - allocation inputs
     - ``u_bank3``
     - 665 ps
     - at most 268 ps on any registered input (``bank_fill``)
   * - fill inputs
     - ``u_bank0``
     - 655 ps
     -
   * - ``queue_pop``
     - ``u_bank3``
     - 365 ps
     - 623 ps, the bank's pop fanout and release enable
   * - queue reports (outputs)
     - ``u_bank3``
     - 836 ps after the pin
     - at most 251 ps on any output (``error_report``)
   * - release reports (outputs)
     - ``u_bank3``
     - 771 ps after the pin
     -

The top's part is the budget less the margin that ``make flat-interfaces-stage`` reads, and the bank's part is its inside share less the bank-alone slack at the class's ports. The allocation and fill paths are longer than the plan's 370 ps because of the band repeaters and the fanout at the band registers (the allocation path to ``u_bank3`` passes seven repeaters). The queue reports cross about 230 ps of band from the east column before some 580 ps of the arbiter's credit logic, 13 cells deep. Both levels' parts fit one period with room to spare, so the budgets split that room between them.

.. list-table::
   :header-rows: 1

   * - bank ports
     - outside (top)
     - inside (bank)
     - margin
   * - registered inputs: ``alloc_*``, ``fill_*``, ``release_vector``, ``grant_vector``, ``parity_inject``, ``scan_in``, and ``rst_n``, which the bank uses without a register
     - 700 ps
     - 1,176 - 35 - 700 = 441 ps
     - 35 ps for the top, about 170 ps for the bank
   * - ``queue_pop``
     - 450 ps
     - 691 ps
     - 85 ps for the top; the bank's share is unchanged
   * - every output, each driven from a register
     - 860 ps
     - 281 ps
     - 24 ps for the top, 30 ps for the bank
   * - minimum input delays
     - 0
     - 0
     - input hold across the boundary is closed in flat timing at FF
   * - minimum output delay, every output
     - -40 ps
     - the bank holds each output 40 ps past the reference register's early arrival
     - the top's registers next to a bank are clocked after the bank flops; on the release 1.0 top at global route the error reports needed 34.6 ps beyond a zero minimum
   * - edge at each data input
     - ``BUFx4_ASAP7_75t_R`` through 20 fF, 82 ps rising and 63 ps falling at SS
     - the bank's input cells see that edge
     - one of the top's band repeaters at the far end of about 100 um of band wire; the top holds 80 ps at every data pin
   * - load on each output
     - 10 fF
     - the bank drives it
     - about 45 um of band wire to the top's first buffer; the top holds 10 fF at every output pin

The bank's reset fanout starts at ``rst_n`` itself, so that a reset reaches every bank register at the first edge after the pin falls (Digenite-ROB specification, section Core reset). It keeps the registered inputs' budget rather than that of ``queue_pop``. The top's column register stands next to its bank, but the assertion reaches it through the asynchronous clears of the synchronizer and of that register, and the top's constraints bound that path and the bank's fanout together to one period.

The margins are those of the measured parts above. The outputs leave less margin than the inputs because the arbiter's credit logic is the longest path of either level, and the bank keeps its own 30 ps for its layout to move. The same set holds for every instance because the nearer instances only gain margin. The bank keeps 10 ps of hold margin of its own, because hold inside a block reads a few picoseconds worse flat than alone.

The edge and the load are what made the top's part grow past the plan in release 1.0: the fill select drove the band wire with a 254 ps edge at the pin and the allocation path reached ``u_bank3`` with 404 ps, both well inside the kit's limits, and the first bank cell then took several times its delay at a sharp edge. With the edge and the load in the budgets, each level is closed against the same pin conditions.

As built
~~~~~~~~

``constraints/rob_bank.func.sdc`` carries the set. The registered inputs and ``rst_n`` have an input delay of 700 ps (``-max``) and 0 (``-min``), ``queue_pop`` has 450 ps and 0, and every output has an output delay of 860 ps and -40 ps. All of them are given against ``at_mean_arrival core_clk``, which names the bank register nearest the mean clock arrival as ``-reference_pin``. Every input is driven by ``BUFx4_ASAP7_75t_R``, the data inputs also load 20 fF, and the outputs load 10 fF. ``constraints/rob_bank.shift.sdc`` gives every port 5,000 ps, half the shift period, with the same drivers, loads and output hold.

The bank's views carry the edge and the load as pin limits, ``max_transition`` 80 ps on each data input and ``max_capacitance`` 10 fF on each output, so that the top's repair and signoff hold them, and the SS view is characterized at an 80 ps edge on the data inputs. The slow view run also writes a budget view, ``rob_bank_ss_budget.lib``, whose setup arcs require each input by its budget after the bank flops' mean clock arrival and whose clock-to-output arcs give each output at the end of the bank's 281 ps share, at 10 fF. Where the bank's own arc is later than its budget, the budget view keeps the bank's own. The top's flow closes setup on it, so that it keeps to its own share and cannot spend the bank's spare inside share. Sign-off and flat timing read the real views. The budget view does not count the modelled driver's delay, which the bank alone is timed with, so it is stricter than the budgets by that delay.

Note that OpenSTA starts a delay from the reference pin's late arrival for setup and from its early arrival for hold. In the bank's signoff run at SS the reference register is clocked at 229.5 ps late and 190.9 ps early, against a mean of 210.2 ps, so each budget effectively starts 19 ps after the mean for setup and 19 ps before it for hold (closure run). An output that the bank alone closes at zero slack can therefore reach its pin up to about 19 ps after the end of its share, which is why the budget view keeps a later own arc.

Clock insertion
---------------

Insertion is capped at 595 ps from the ``core_clk`` pin to every flop and SRAM clock pin across both levels, with skew within 100 ps (Digenite-ROB specification, section Clocks). The plan shares it out by sink. The top brings the clock to each bank's clock pin in about 265 ps, the bank adds about 250 ps to its flops, and a delay branch below each column tap brings the top registers to the same 515 ps. The SRAM clock pins were planned at 205 ps inside the bank, about 45 ps ahead of the flops, for the SRAMs' 50 ps of hold. Every sink then lies between 455 and 540 ps, which leaves 55 ps under the cap and 85 ps of skew.

The top's part is measured as the mean late arrival at a bank instance's registers in flat timing less the same mean for the bank alone. Late arrivals include the 5% derate.

.. list-table::
   :header-rows: 1

   * - sink
     - plan
     - closure run at SS
     - closure run at FF
   * - top's part, to the bank clock pin
     - 265 ps
     - 244.8 to 259.7 ps by column
     - 173.6 to 186.2 ps
   * - bank flops, inside the bank
     - 250 ps
     - 207.4 to 251.2 ps, mean 229.0
     - 114.7 to 153.9 ps, mean 133.5
   * - SRAM clock pins, inside the bank
     - 205 ps
     - 207.4 to 222.5 ps, mean 215.4
     - 121.5 to 134.5 ps
   * - bank flops, flat
     - 490 to 540 ps
     - 449.8 to 513.8 ps, mean 481.6
     - 285.1 to 342.9 ps
   * - SRAM clock pins, flat
     - 455 to 485 ps
     - 455.0 to 485.0 ps, mean 470.9
     - 297.9 to 323.5 ps
   * - top registers, flat
     - 490 to 540 ps
     - 459.0 to 509.3 ps, mean 481.5
     - 298.4 to 339.4 ps
   * - every sink
     - skew 85 ps
     - skew 64.0 ps
     - skew 57.8 ps

The inside figures are from flat timing by interface on the bank's views (``make flat-interfaces``, bank alone), the flat figures from the clock tree check (``make clock-tree``), and the top's part from flat timing by interface. The latest sink is 81 ps under the cap at SS. As built, the SRAM clock pins arrive about 14 ps ahead of the flops' mean rather than 45 ps, and their hold is met by the data paths (Digenite-ROB specification, section Clocks).

Static IR drop
--------------

The specification allows 3% of static drop per rail, 21 mV at 0.7 V. A bank cell sees the top's drop at its bank's supply pins plus the bank's own drop from those pins, so the two limits add and are shared out:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured from
     - plan estimate
     - closure run, VDD
     - closure run, VSS
   * - ``rob_bank``
     - 1%, 7 mV
     - its M6 supply pins
     - 0.2%
     - 0.84%, 5.9 mV
     - 0.78%, 5.45 mV
   * - ``rob_top``
     - 2%, 14 mV
     - the M9 straps under the multiprocessor grid's taps
     - 0.8%
     - 1.64%, 11.5 mV
     - 1.68%, 11.8 mV
   * - sum at the worst bank cell
     - 3%, 21 mV
     -
     - 1.0%
     - 2.48%
     - 2.46%

The top gets the larger share because it carries the whole unit's current, all eight banks', from the taps down through M8 and M7 to the banks' M6 pins, while a bank spreads one eighth of it over its own M5 and M6 straps. The top's estimate is also the less certain one, since it rests on the tap model (Digenite-ROB specification, section IR drop). Each limit is more than twice its level's estimate.

The bank figures are the sign-off ``ir`` item of the bank's whole signoff run, worst at the SRAM ``u_storage.g_macro[1]``, and the top figures are that item in the top's, worst at ``u_bank3`` (VDD) and ``u_bank6`` (VSS). The sum adds the two worst cases, which need not lie at one cell. Both are judged at the sign-off command's power, 50.3 mW for a bank and 430.8 mW for the top, about three times the estimate, because the SRAM view charges each macro about 5.9 mW rather than 1.2 mW (Digenite-ROB specification, section Power).

Flat timing by interface
------------------------

``make flat-interfaces`` confirms the budgets on extracted parasitics across both levels. For each mode (``func``, ``shift``) and corner (SS, FF) it times the bank alone on its own constraints, then both levels flat, and reports the worst setup and hold path of each interface class with its startpoint, endpoint and slack. The report is ``build/checks/flat_interfaces/report.txt``. ``make budget-tables BUDGET_RUN="..."`` writes the tables of the results below from it, with the name of the run, and fails on a missing or cut report.

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - ports
     - between
   * - ``allocation_in``, ``allocation_out``
     - ``alloc_*`` inputs, ``alloc_ready``
     - L1 tag stage and the allocation skid buffer
   * - ``return_out``, ``return_credit``
     - ``ret0_*`` and ``ret1_*`` outputs, ``ret0_credit``, ``ret1_credit``
     - return crossbar and the register file
   * - ``fill_in``, ``fill_ready``
     - ``fill0_*`` and ``fill1_*`` inputs, ``fill0_ready``, ``fill1_ready``
     - L2 and the fill skid buffers
   * - ``miss_out``, ``miss_ready``
     - ``miss_*`` outputs, ``miss_ready``
     - miss buffer and L2
   * - ``apb_in``, ``apb_out``
     - ``apb_*``
     - APB and the configuration block
   * - ``bank_allocation``
     - ``alloc_*`` of every bank
     - allocation stage to the banks
   * - ``bank_fill``
     - ``fill_*`` of every bank
     - fill crossbar to the banks
   * - ``bank_control``
     - ``rst_n``, ``parity_inject``
     - reset control and configuration to the banks
   * - ``queue_pop``
     - ``queue_pop``
     - grant register to the output queues
   * - ``release_vector``, ``grant_vector``
     - ``release_vector``, ``grant_vector``
     - acquire tracker and return arbiter to every bank
   * - ``bank_scan_in``, ``bank_scan_out``
     - ``scan_in``, ``scan_out`` of every bank
     - scan chains through the top
   * - ``release_report``
     - ``release_valid``, ``release_wave``
     - banks to the acquire tracker
   * - ``free_report``
     - ``free_valid``, ``free_entry``
     - banks to the allocation stage
   * - ``queue_report``
     - ``queue_count``, ``queue_wave0``, ``queue_acquire0``, ``queue_ahead0`` and the same for entry 1
     - banks to the return arbiter (``queue_wave0`` also to the return mux)
   * - ``return_head``
     - ``head_dest``, ``head_lanes``, ``head_data``, ``head_age``
     - banks to the distributed return mux
   * - ``error_report``
     - ``parity_error_*``, ``fill_error_*``
     - banks to the configuration block

Every port of both levels is in a class, except the clocks, the resets (bounded by ``set_max_delay``), ``scan_en`` and the top's scan ports.

Comparing the levels
~~~~~~~~~~~~~~~~~~~~

A bank class is compared with the bank alone at its boundary cell, which is the first bank cell on an input path and the driver of the port's net on an output path. Both views count from their own mean clock arrival at the bank's registers, each instance's own in flat timing.

- The margin is what the budget left the top on the flat path. For an input it is how much earlier (setup) or later (hold) the flat path reaches the boundary cell than the budget has it. For an output it is how much later (setup) or earlier (hold) the flat path requires the driver's edge. A negative margin means that the top needs more than its budget.
- The residual is the flat slack less the bank-alone slack through the same cell, less the margin. The bank alone sees none of the top's part of the clock tree, and the 5% derates on that part, late at one end of the path and early at the other, explain up to 10% of it (about 24 ps at SS and 17 ps at FF). A larger residual is flagged.

A class that matches no port or pin, a class without a timed path, a negative flat slack, a port of either level in no class, or a boundary cell without bank-alone figures fails the check. So does a negative margin of a bank class, on the class's worst flat path or on the worst path through any one instance, in both modes and at both corners. Residuals only flag.

The top classes are judged by flat slack alone. Their budgets are the top's port budgets, which lie outside the unit and which signoff judges at the top, so there is no bank budget for the top to overrun on them.

Each level's SPEF ends a net that crosses into a bank at the bank's pin, and OpenSTA takes a net's parasitics from its top-level net. The cell inside the bank is then not on the network, and the top's wire on that net goes untimed, so a bank output sees only pin loads. The check therefore reads a copy of the top's SPEF in which the cell pin inside the bank replaces the bank pin, which leaves out only the short stub from the pin to the cell.

Results
~~~~~~~

In release 1.0 (closure run) the budgets close in flat timing, but the top does not stay within its part of them on four interfaces in setup and on one in hold:

- ``bank_allocation``: the allocation path to the farthest bank takes far longer than the 370 ps of the plan, and more than its 650 ps.
- ``bank_fill``: the fill path starts at the fill crossbar's issue register and passes the fanout of the per-bank channel select before the band wire, which the derivation did not count. It overruns its budget by the most, and it leaves the thinnest flat setup slack.
- ``release_report`` and ``queue_report``: the top needs a little more than its 800 ps after the bank pin.
- ``error_report``: the configuration block at the west edge is clocked later than the bank's mean, so the top needs more hold than the zero minimum, at both corners.

The bank's inside share is large enough to absorb each of them, so the flat paths keep positive slack.

The release 1.0 budgets also said nothing of the edge that reaches a bank pin. The bank alone is driven by ``BUFx4_ASAP7_75t_R``, about 15 ps at SS. In the eighth run the fill select drove the band wire with a 266 ps edge, and that wire and the first bank cell then took 197 ps, against 28 ps for the cell alone. A slow edge at the pin leaves the flat setup slack below what the bank alone and the margin predict, and the flat hold slack above it. This is most of the residuals flagged on ``bank_fill``, ``bank_control``, ``release_vector`` and ``grant_vector``, and the largest is on ``bank_control`` (``parity_inject``, driven from the configuration block).

In the ``shift`` mode the chains run from the top's scan ports straight into the banks, so the top's and the bank's half-period budgets meet on one path. The setup margin on ``bank_scan_in`` and ``bank_scan_out`` therefore reads negative (-466.6 and -590.4 ps at SS in the closure run), while those paths keep about 4 ns of slack. The check fails on it, so the shift-mode budgets are not confirmed until they leave the top a share of those paths; the pending row ``bank_budgets`` carries it.

For release 1.1 the causes were read and fixed at the top (the bank budgets at global route run record): the allocation stage, the acquire tracker, the return arbiter and the fill issue registers are held at the band's centre, the top repairs to the pin limits, and its flow closes setup on the budget view. On the first release 1.1 bank's final views, the top at global route still needed more than the release 1.0 budgets on three classes at their worst instance: ``queue_report`` (-36.5 ps) and ``bank_allocation`` (-15.1 ps) at ``u_bank3``, and ``bank_fill`` (-5.1 ps) at ``u_bank0``. The budgets were then derived again from those measured parts (section Derivation). A trial of the new set at global route, on the signed-off release 1.1 bank with its views written against it, gave every class a margin of at least 0 at every instance (worst setup +22.4 ps on ``queue_report`` at ``u_bank7``, worst hold +3.8 ps on ``error_report`` at ``u_bank1`` at SS).

The tables below are release 1.0's.

.. include:: ../runs/flat_interfaces.rst
