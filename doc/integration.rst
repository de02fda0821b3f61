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

An APB reset alone leaves traffic running. During a core reset, and for a few APB cycles after it, an access to a core-domain register completes with ``apb_pslverr`` and no effect (interface document, section Resets).

Power
-----

The macro has one supply net pair, ``VDD`` and ``VSS``, with its supply pins on its M9 straps (1.6 um wide, repeating every 5.4 um). The multiprocessor grid's taps on M9 join them. Our static drop analysis models each tap as the M9 straps under it, with taps at least 16 um wide at a pitch of at most 45 um. The chip must provide taps at least that wide and that dense, or the drop within the macro is not assured.

The 3% static drop allowed per rail is split into 2% in the top and 1% in each bank. Power is estimated at about 130 mW at the typical corner (186 mA at 0.7 V, 1.26 W/mm\ :sup:`2`). This is an estimate, since it assumes 1.2 mW for each SRAM macro, whose Liberty is a single typical view.

Scan
----

The macro has ten chains, ``scan_in[9:0]`` to ``scan_out[9:0]``. Chains 0 to 8 are on ``core_clk`` and chain 9 on ``apb_clk``, and no chain mixes clocks, so none needs a lockup latch. The scan flop has only an inverted output, so a chain may invert. The length and polarity of each chain are given in the stitching report delivered with the views. Reset synchronizers and clock-crossing synchronizers are not on any chain. Hold ``core_rst_n`` and ``apb_rst_n`` high while shifting.

Hand-off views
--------------

``make views`` builds every view from the routed databases into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``rob_top`` assembled with the eight banks and the SRAMs
   * - LEF
     - abstracts of ``rob_top`` and of the partition ``rob_bank``
   * - Liberty
     - timing models of ``rob_top`` and ``rob_bank`` at SS, TT and FF, each written with one corner loaded and without a driving cell on the clock, so that hold read at the chip agrees with flat timing
   * - netlist
     - final Verilog of both levels
   * - SPEF
     - extracted parasitics of both levels at each corner
   * - SDC
     - constraints of both levels for the ``func`` and ``shift`` modes
   * - budgets
     - the port budgets of ``rob_bank``, one set for all eight instances
   * - flat timing
     - setup and hold of both levels read flat, with each bank's parasitics, in both modes at SS and FF
   * - latency table
     - release-to-return latency of each bank from the sustained workload run
   * - scan
     - length and polarity of each chain, from the stitching report

The SRAM timing in every view rests on its typical-only Liberty, derated by 10%, and is an estimate.
