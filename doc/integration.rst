Digenite-ROB integration notes
==============================

``rob_top`` is delivered as one hard macro of 525.74 by 203.58 um that holds eight copies of the hardened partition ``rob_bank`` and 56 SRAM macros. It is placed with its west edge towards the L1 tag stage and the register file, which are adjacent, and its east edge towards the L2 interface across the multiprocessor. The ports and their protocols are given in the interface document (Interface of Digenite-ROB).

Placement and pins
------------------

Every pin lies within the height of the central band, between the two rows of banks, because the banks block M1 to M6 above and below it. Pins start 2.16 um inside the band's outer tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - allocation, both return ports, APB, ``core_clk`` (at the band's mid-height), ``apb_clk``, ``core_rst_n``, ``apb_rst_n``, scan
     - M4 and M6
   * - east
     - fill channels, miss request
     - M4 and M6
   * - north, south
     - none
     -

Signals inside the macro route on M1 to M7, and M8 and M9 carry its supply. No chip signal may be routed across the macro.

Clocks
------

``core_clk`` must come from the multiprocessor's clock spine tap. From our clock pin, insertion is at most 595 ps to every flop and SRAM clock pin across both levels, with skew within 100 ps, so that the macro lands on the spine tap together with its neighbours. The clock latency of the delivered timing model states the insertion as built.

``apb_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Every crossing between the two is synchronized inside the macro.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is high. In the ``func`` mode ``scan_en`` must be held low.

Port timing
-----------

The chip must meet the following budgets outside the macro. They count from the mean clock arrival at our port registers, which is how the delivered Liberty model states them. Every output is driven from a register, the readies and valids through a reset gate, and every input but ``miss_ready`` goes straight into a register.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the macro
   * - allocation, in and out
     - 470 ps
   * - return ports, in and out
     - 530 ps
   * - fill channels and miss request, in and out
     - 650 ps
   * - APB, in and out
     - 5 ns (half the APB period)

``miss_ready`` pops the miss buffer in its own cycle. Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded by 10 fF.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the macro. A reset of either domain alone is allowed.

A core reset empties every entry and buffer and loads each return port with ``RET_CREDITS`` credits. Two things are lost with it:

- A fill issued before the reset could land in an entry allocated after it. The L2 interface must therefore be reset with the core, or have delivered every outstanding fill before ``core_rst_n`` asserts.
- Credits in flight would be lost or counted twice. The register file's return side must therefore be reset with the core, or be drained so that it holds no returned sector and owes no credit.

``RET_CREDITS`` must equal the register file's buffer depth for each port. The delivered views are built with the default of 8, and another depth needs the top rebuilt with that value.

When ``core_rst_n`` asserts, ``alloc_ready``, ``fill0_ready``, ``fill1_ready``, ``miss_valid``, ``ret0_valid`` and ``ret1_valid`` fall within the same cycle, at a time set by the reset and not by the clock. A neighbour that keeps running through a core reset samples them asynchronously. To avoid that, assert ``core_rst_n`` from a ``core_clk`` register of the chip's reset controller, or reset the neighbours with the core. After the reset, ``fill0_ready``, ``fill1_ready`` and ``miss_valid`` may rise up to two edges after ``alloc_ready``, because the east edge has its own reset synchronizer.

An APB reset alone leaves traffic running. During a core reset, and for a few APB cycles after either reset ends, an access to a core-domain register completes with ``apb_pslverr`` and no effect (interface document, section Resets).

Power
-----

The macro has one supply net pair, ``VDD`` and ``VSS``, with its supply pins on its M9 straps (1.6 um wide, repeating every 5.4 um). The multiprocessor grid's taps on M9 join them. Our static drop analysis models each tap as the M9 straps under it, with taps at least 16 um wide at a pitch of at most 45 um. The chip must provide taps at least that wide and that dense, or the drop within the macro is not assured.

The 3% static drop allowed per rail is split into 2% in the top and 1% in each bank. Power is estimated at about 130 mW at the typical corner (186 mA at 0.7 V, 1.26 W/mm\ :sup:`2`). This is an estimate, since it assumes 1.2 mW for each SRAM macro, whose Liberty is a single typical view. The closure run's signoff measures 430.8 mW at TT in the sustained workload, because it counts each SRAM at about 5.9 mW from its Liberty view, and the same run gives 167.0 mW with each SRAM at 1.2 mW (Digenite-ROB specification, section Power). Its drop is 0.84% in the bank and 1.68% at the top on the worse rail, at the higher figure.

Scan
----

The macro has ten chains, ``scan_in[9:0]`` to ``scan_out[9:0]``. Chains 0 to 8 are on ``core_clk`` and chain 9 on ``apb_clk``, and no chain mixes clocks, so none needs a lockup latch. The scan flop has only an inverted output, so a chain may invert. The length and polarity of each chain are given in the stitching report delivered with the views. Reset synchronizers and clock-crossing synchronizers are not on any chain. Hold ``core_rst_n`` and ``apb_rst_n`` high while shifting.

Latency
-------

Each bank's release-to-return latency in the sustained workload (``+test=workload``), from the bench's monitor registers, is the same in every bank: 6 cycles mean and maximum. The table gives it from the RTL bench and from the gate-level run of the same workload on the final ``rob_top`` netlist, both in Verilator, as signoff runs them. signoff's gate-level run takes the top's routed netlist and each bank from its RTL, whose registers and memories start from random values (seed 1, one of its three random starts) or from all ones. ``make latency-table`` writes the table from one signoff run's logs.

.. include:: ../runs/latency_table.rst

The port budgets, the one set of bank budgets and the flat timing by interface class are in the Digenite-ROB budgets document.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/`` from the final databases that ``make signoff`` leaves, and then reads every view back with the tool that uses it. It runs ``make bank-views`` for the partition and ``make views-top`` for the top.

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 10 18

   * - file
     - contents
     - corner or mode
     - target
     - SRAM typical view
   * - ``rob_top.gds``
     - ``rob_top`` with the eight banks merged from ``rob_bank.gds`` (the flow's final GDS)
     -
     - ``views-top``
     - no
   * - ``rob_top.lef``
     - abstract of ``rob_top``: outline, pins and blocked layers
     -
     - ``views-top``
     - no
   * - ``rob_top_ss.lib``, ``rob_top_tt.lib``, ``rob_top_ff.lib``
     - timing model of ``rob_top``, written over the bank models of the same corner
     - SS, TT, FF, ``func``
     - ``views-top``
     - no
   * - ``rob_top.v``
     - gate-level netlist without physical-only cells, the banks as instances of ``rob_bank``
     -
     - ``views-top``
     - no
   * - ``rob_top_ss.spef``, ``rob_top_tt.spef``, ``rob_top_ff.spef``
     - parasitics of the top's own nets, one extraction under three names
     - SS, TT, FF
     - ``views-top``
     - no
   * - ``rob_top.sdc``, ``rob_top.shift.sdc``
     - constraints of the top as evaluated on its final layout; ``rob_top.sdc`` turns on OpenSTA's arcs through asynchronous clears (``sta_preset_clear_arcs_enabled``), without which its bound on the reset assertion into the banks is not timed, so another timer needs its own such setting
     - ``func``, ``shift``
     - ``views-top``
     - no
   * - ``rob_bank.gds``
     - layout of the partition
     -
     - ``bank-views``
     - no
   * - ``rob_bank.lef``
     - partition abstract, as the top's flow reads it
     -
     - ``bank-views``
     - no
   * - ``rob_bank_ss.lib``, ``rob_bank_tt.lib``, ``rob_bank_ff.lib``
     - partition timing model, as sign-off reads it, with the boundary budgets as pin limits (``max_transition`` 80 ps on the data inputs, ``max_capacitance`` 10 fF on the outputs); the SS model is characterized at an 80 ps input edge
     - SS, TT, FF, ``func``
     - ``bank-views``
     - no, since no port path reaches an SRAM
   * - ``rob_bank_ss_budget.lib``
     - the SS model with the port budgets as its arcs, which the top's flow closes setup on
     - SS, ``func``
     - ``bank-views``
     - no
   * - ``rob_bank.v``
     - gate-level netlist without physical-only cells
     -
     - ``bank-views``
     - no
   * - ``rob_bank.spef``
     - parasitics of the partition, one extraction for every corner
     - SS, TT, FF
     - ``bank-views``
     - no
   * - ``rob_bank.sdc``, ``rob_bank.shift.sdc``
     - constraints of the partition as evaluated on its final layout
     - ``func``, ``shift``
     - ``bank-views``
     - the SRAM's 10% derate

The port budgets, the flat timing, the latency table of each bank and the scan stitching report are handed over with these views, but ``make views`` does not write them.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own, with one corner loaded. With several corners loaded, the fast model took the slow corner's clock-to-output, which hides hold misses at the level above. The session reads the level's final database and parasitics, propagates the clocks and sets their source latency to zero, so the clock arcs carry the insertion as built. The top's session reads the bank model of its own corner.

The constraints are those of the ``func`` mode without ``set_driving_cell``, because ``write_timing_model`` adds the driving cell's delay to every arc and the chip models its own drivers. The bank's SS model is characterized with an 80 ps edge on every data input and carries its boundary budgets as pin limits (``max_transition`` 80 ps on the data inputs, ``max_capacitance`` 10 fF on the outputs), so that a level that places the bank holds the pin conditions that the bank was closed with (Digenite-ROB budgets, section Bank ports). ``scan_en`` is left free, as in the flow, so that the scan arcs are in the models. At the top its setup arc spans the whole macro and holds only at the ``shift`` mode's 10 ns period. In the ``func`` mode the chip holds ``scan_en`` low.

Both models list ``VDD`` and ``VSS`` as plain inputs without arcs. The top's model has no arc on ``apb_paddr[1:0]`` and ``apb_pwdata[31:8]``, which drive no logic.

Parasitics
~~~~~~~~~~

Each level is extracted once, by OpenRCX in the flow's final report with the platform's rule file. The ASAP7 kit gives one RC model for all corners, so every corner shares that one extraction, and corner differences come from the cell libraries alone. The top's three SPEF files are the same extraction under the corner names, and the one ``rob_bank.spef`` serves every corner. The top's SPEF stops at the bank pins, and each bank instance takes ``rob_bank.spef`` under its own path.

Constraints and layout
~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock arrival at the registers, which ``at_mean_arrival`` of the sign-off installation's ``sdc.tcl`` finds on the loaded layout. The SDC views are therefore written by an OpenROAD session of their own for each level and mode (``write_view_sdc.tcl``). It reads the final database and parasitics with the SS libraries, sources the project's constraints with the clock tree marked as built, and writes the result with ``write_sdc``. Each budget then names the register clock pin nearest the mean as ``-reference_pin``, the clocks are propagated, and the files read without any other file. They state their units (ps, fF) and give every constraint bit by bit. The reason for each exception is given in the project's constraint file only.

The reference pin is chosen at SS. At TT and FF the budgets count from the same pin, which need not be the one nearest that corner's own mean.

The kit has no layout for ``fakeregfile_32x46``. Both GDS files place the SRAMs by name only (7 in the bank, 56 in the top), without a structure, and the chip must merge the SRAM's own layout.

Read-back
~~~~~~~~~

Every view is read back as part of ``make views``, and any warning or mismatch fails the target with a ``FAIL`` line:

- OpenROAD reads each LEF with the kit's technology LEF, and each Liberty model. The macro must be a block of the LEF outline, each model's pins must equal the abstract's, and each model's nominal conditions must be its corner's (0.63 V and 100 C at SS, 0.70 V and 25 C at TT, 0.77 V and 0 C at FF).
- OpenSTA links each netlist with the kit's cell libraries of one corner, the bank with the SRAM's Liberty and the top with the bank model of that corner, and reads the SPEF and the SDC of one mode, in a session for each corner and mode. Every instance must have a timing model, and every net with a load must have parasitics (unloaded outputs such as the clock tree's dummy loads are not extracted). The SDC must source no file outside its own folder. At SS the setup and hold slack at every port must be within 0.1 ps of the slack that the project's constraints gave on the same layout, which the SDC's writer records beside the final database (``6_final_port_slack_MODE.txt``). The level's own model must have the netlist's ports, and an input without an arc must drive nothing.
- KLayout opens each GDS. It must have one top cell of the abstract's outline, no cell but the SRAM may be referenced without layout, and the top must place 8 banks and 56 SRAMs.

``make views-bad`` shows each kind of read failing for the expected reason on a bad input:

- the bank's constraints with a budget on ``alloc_sector``, which is a port of the top only
- the bank's SPEF cut off halfway
- the bank's TT model renamed as its SS model
- the top's GDS with the bank's layout taken out
- the bank's ``func`` SDC with a line that sources ``/opt/signoff/sdc.tcl``
- the bank's ``func`` SDC with the setup budget of ``alloc_valid`` 1 ps later

Estimates
~~~~~~~~~

The SRAM has a single typical Liberty view, which every corner uses with twice the cell derate of the logic (10%). Its setup, hold and read timing lie inside the bank. No path runs from a bank input to an SRAM pin or from an SRAM pin to a bank output, and each SRAM's clock pins have a net of their own, so no arc of either model rests on the SRAM's view. The figures that do are the bank's paths to and from its SRAMs, at sign-off and in flat timing, and these are estimates. The netlists, parasitics, abstracts and layout do not depend on the SRAM's timing.
