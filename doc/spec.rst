Digenite-ROB specification
==========================

Digenite-ROB is the load return reorder buffer of one shader multiprocessor's texture-memory pipeline. Texture L1 misses come back from L2 in any order. The unit gives every miss an entry, forwards it to L2 with a tag, and returns the filled 32-byte sector to the register file as soon as the ordering rules allow. It is built in ASAP7 at 850 MHz as a top level, ``rob_top``, around eight copies of one hardened partition, ``rob_bank`` (instances ``u_bank0`` to ``u_bank7``).

Ports, protocols, registers and the outcome wherever two requests meet are binding as given in the interface document (Interface of Digenite-ROB) and are not repeated here.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``core_clk``
     - 1176 ps (850 MHz), closed at SS, 0.63 V, 100 C, with hold also closed at FF
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` high
   * - banks
     - 8, each with ``ENTRIES`` = 29 and seven ``fakeregfile_32x46`` (56 macros in all)
   * - sectors in flight
     - 232
   * - throughput
     - one sector per cycle sustained, with bursts of two fills in and two returns out per cycle across banks
   * - cells
     - planned at about 22,000 per bank and 16,000 in the top's own logic. Synthesis gives 22,022 per bank and 32,474 in the top, and the placed top has 41,371 (closure run; see Sizes).
   * - outlines
     - bank 122.04 x 61.02 um, top 525.74 x 203.58 um (see Sizes)
   * - power
     - about 130 mW (estimate, see Power)

Function
--------

Each accepted load is written into the lowest free entry of the bank that its line hashes to, and exactly one miss goes to L2 with the tag ``{bank, entry}``. The fill writes the sector into that bank's SRAMs. The bank releases the entry once the ordering rules allow, and the top returns the sector on whichever return port is granted.

The ordering rules are those of the interface document, section Ordering rules. Loads of one wave to one line return in allocation order, and no load returns in or before the cycle of an older acquire of its wave. Everything else returns as soon as its data lands.

Two mechanisms keep these rules:

- Same-line order stays inside one bank, because a line always hashes to the same bank. The dependency matrix holds a younger same-line load until its predecessor is released, and the bank's output queue keeps release order.
- Acquire order spans the banks. A wait count per entry holds a younger load until every older acquire of its wave has been released, and an ahead count holds it at the ports until every such acquire has been granted a return port (see Acquire ordering).

``ENTRIES`` is 29, the value in the accepted range of 24 to 32 whose synthesis comes nearest the planned 22,000 cells per bank (see Sizes). ``RET_CREDITS`` defaults to 8 and must equal the register file's buffer depth.

Units
-----

Top
~~~

The top's units sit in the central band between the two rows of banks.

- Allocation. A two-entry skid buffer at the west edge behind a registered ``alloc_ready``, one register to the centre of the band, then the allocation stage (``rob_alloc_stage``). The stage hashes the line to a bank (bit *k* is the XOR of every line bit *j* with *j* mod 3 equal to *k*), takes the lowest free entry from that bank's free vector, snapshots the wave's wait count and ahead count, and issues the entry to the bank and the miss to the miss buffer. It stalls when the bank has no free entry, when the miss buffer is full, or when an acquire's wave already has seven acquires allocated and not yet granted.
- Miss buffer (``rob_miss_buffer``) at the east edge. ``miss_ready`` pops it in its own cycle. A miss is offered no earlier than the cycle in which its bank writes the entry.
- Fill crossbar (``rob_fill_crossbar``). Both channels enter skid buffers at the east edge. A conflict stage issues at most one fill per bank per cycle (channel 0 first at the first meeting after a core reset, then the channel that waited at the last meeting on any bank), and both channels run west along the band, each bank selecting its own.
- Return arbiter (``rob_return_arbiter``) at the centre. It works one cycle ahead from each bank's registered report (queue occupancy, and wave, acquire flag and ahead count of the first two queue entries). It grants up to two banks a cycle, round robin from a one-hot last-grant register, each against a credit of its port, and registers the grant. A bank granted in the last cycle is judged by the entry behind its head, so one bank can be granted every cycle. Credit availability is kept in registered flags. The granted entries that are acquires form the grant vector that is broadcast to every bank (see Acquire ordering).
- Return crossbar (``rob_return_crossbar``). The registered grant pops the bank's head and selects it through a distributed 8-to-2 mux along the band into a register at the west end, followed by a return register and the port register. The path is the same number of cycles for every bank.
- Acquire tracker (``rob_acquire_tracker``). It keeps per wave the number of acquires allocated and not yet released, folds the banks' release reports into a 32-bit release vector, decrements the counts on the edge that loads the vector, and broadcasts the vector to all eight banks every cycle. The per-wave count of acquires allocated and not yet granted sits beside it and is decremented by the grant vector in the same way.
- Configuration. APB3 registers in the ``apb_clk`` domain, the core-domain registers (``STATUS``, ``PARITY_INJECT`` and the monitors) behind a request and acknowledge handshake, and one release monitor per bank (``rob_release_monitor``). A sector's release-to-return latency is the head's ``head_age`` at its pop plus three.
- Reset control (``rob_reset_control``). Reset synchronizers for both domains, a second core reset synchronizer at the east edge for the fill and miss ports, and one registered bank reset per column.

Bank
~~~~

The bank has 29 entries.

- Input registers along the north edge. Every bank input except ``queue_pop`` and ``rst_n`` is registered there before use, and every bank output is driven from a register.
- Entry state and line CAM (``rob_bank_entries``). Per entry: valid, filled, wave, destination, lane mask, acquire flag, wait count and ahead count (3 bits each), and the 46-bit line. Line and wave are compared once, at allocation. A fill to an entry that is not waiting for one is dropped and reported.
- Dependency matrix (``rob_bank_dependency``), ``ENTRIES`` by ``ENTRIES``. Bit (i, j) is set when entry i is allocated while j is valid, of the same wave and line, and not picked in that cycle. The CAM result is registered and the row is written one edge after the entry, which keeps the CAM out of the release loop. The entry cannot be filled before that edge. Every pick clears column j, whether or not the output queue has room, and the clear wins over a set on the same edge. Allocation of entry j also clears column j.
- Age matrix and picker (``rob_bank_picker``). An entry is ready when it is valid and filled, has no dependency bit set and has a wait count of zero, and the ready flags are registered. The picker picks the oldest ready entry. The pick is a release only when the output queue has room, and a release clears the entry's valid flop, which removes it from the ready flags.
- Storage (``rob_bank_storage``). Seven ``rob_sram_32x46`` addressed by entry. The fill writes 256 data bits, 32 byte-parity bits generated at the write, and the lane mask, which use 320 of the 322 columns. Parity is checked at the read and an error is reported, and the sector is returned all the same.
- Read stage and output queue (``rob_bank_queue``). Three queue entries, enough for one return a cycle against the grant loop. Each holds the payload, the acquire flag, the ahead count and the release cycle.
- Per-entry clock gates (``rob_clock_gate``) cover the state written only at allocation.

Pipelines
---------

Release to return
~~~~~~~~~~~~~~~~~

Cycle 0 is the pick.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - step
   * - 0
     - bank
     - pick, clear the dependency column, clear valid, drive the SRAM read address, report an acquire's release
   * - 1
     - bank
     - SRAM read, parity check, write the output queue and its occupancy
   * - 2
     - top
     - arbitrate from the registered report, register the grant
   * - 3
     - top
     - pop, distributed mux, register at the west end
   * - 4, 5
     - top
     - return register, then the port register, loaded at the end of cycle 5
   * - 6
     - port
     - ``retN_valid`` high

Without port contention a release reaches ``retN_valid`` in exactly six cycles from every bank, because the crossbar has the same register count for all banks and the arbiter sits one cycle ahead of the mux. Arbitration, mux and the first register in one cycle would need about 1,240 ps at the west end, against 1,141 ps (period less setup uncertainty).

Release loop
~~~~~~~~~~~~

A same-line successor in the same bank is ready in the cycle after its predecessor's release. The loop runs from the registered ready flags through the age picker to the column clear, the dependency rows and the next ready flags, and from the pick to the SRAM read address. It closes in one cycle and sits between the SRAMs.

The output queue's room depends on the late ``queue_pop``, so it is kept out of the loop. Every pick clears its column, and only the valid flop and the read stage wait for the room. The release reaches the ready flags through the valid flop after the edge. Order is kept because a picked entry stays ready until it is released, and every entry that waited on it is younger, so the picker cannot choose one of them first.

With the room in the loop, the placed bank at SS with ideal clocks had a worst slack of -12.6 ps at 32 entries. Without it the slack was +82.7 ps (placement of the release loop change), and +89.3 ps at 29 entries (placement run of the 29-entry bank).

The SRAM clock pins arrive up to 44 ps before the latest bank flop at SS (see Clocks), so the read address has at least 1,141 - 44 - 55 = 1,042 ps, where 55 ps is the SRAM's 50 ps setup with the 10% derate of a typical-only view.

Acquire release to younger loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An acquire's release is reported at its pick. The bank registers it on ``release_valid`` at the end of cycle 0, the tracker registers it in the release vector at the end of cycle 1, the banks register the vector at the end of cycle 2 and apply it to the wait counts at the end of cycle 3. A younger filled load of the wave is therefore ready in cycle 4 in every bank, whatever the ports are doing, and is released then if its bank's output queue has room. The limit is five cycles. The ahead count keeps that load behind the acquire at the ports.

Allocation
~~~~~~~~~~

A load passes the port skid buffer, one register to the centre, the allocation stage and one register into the bank, and the entry is written at the following edge. The miss leaves the east edge no earlier than that write, so a fill can never reach an entry before its allocation, whatever the L2 latency. The wait and ahead snapshots and the two vectors reach the entries through the same number of registers, so a vector bit that arrives in the entry's write cycle is already left out of the snapshot and is not applied to it. An entry is reported free only after its SRAM read, and the top sets the free bit from that report. The alignment of each bank port is given in the interface document, section Partition ports.

Acquire ordering
----------------

Every load carries two 3-bit counts of older acquires of its wave, both taken at allocation.

- The wait count is the number not yet released. The release vector decrements every non-zero wait count of the wave. This is exact because acquires of one wave are released in order, so a released acquire is always older than every load whose count is not zero.
- The ahead count is the number not yet granted a return port. The grant vector (one bit per wave, set when an acquire of that wave is granted) decrements every non-zero ahead count of the wave in the entries, in the read stage and in the output queue. A head is granted only when its ahead count, corrected for the grants that the registered report does not reflect yet, is zero.

A grant takes these steps from the cycle *g* in which it is decided:

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - step
   * - edge *g*
     - grant register loaded, pop at edge *g* + 1
   * - edge *g* + 1
     - grant vector loaded, ungranted counts of the allocation stage decremented
   * - edge *g* + 2
     - grant vector sampled by the banks, applied at edge *g* + 3
   * - cycle *g* + 4
     - first cycle in which the bank's ahead report reflects the grant

The arbiter therefore keeps the wave and acquire flag of its grants of the last three cycles. A candidate is clear when its ahead count is at most the number of those cycles with an acquire grant of its wave. The compare is "at most" and not "equal", because the unreflected grants can include acquires younger than a plain head. Grants of the current cycle are never counted, so an acquire and a younger load of its wave never share a cycle.

Acquires of one wave are granted in order, and a grant always belongs to the oldest ungranted acquire of the wave, so the ahead count is exact for the same reason as the wait count. A younger acquire cannot be granted in the cycle of an older one, because its corrected count is still one, so one bit per wave is enough. Both snapshots are taken from the counts' next value, which already leaves out the release and the grant loaded into the vectors at the same edge. A younger load is granted at least one cycle after its acquire and returns at least one cycle after it, since every grant reaches its port after the same four cycles.

At most seven acquires of a wave lie between allocation and grant, and an eighth waits at allocation. The tracker counts an acquire's release (edge 1) before the arbiter can grant it (cycle 2 at the earliest), so a wait count never exceeds its ahead count, and the limit of seven bounds both counts to 0 to 7.

The pipeline model below loads its grant vector at the grant edge, one edge earlier than the RTL, and so corrects for two cycles of grants instead of three. The RTL's three-cycle form has been run in the testbench but not in the model.

The ahead count replaces a 4-bit acquire epoch that each load used to carry and compare with a per-wave count of granted acquires. That comparison wraps. An old plain load whose fill is late can be passed by nine younger acquires of its wave, never more than seven of them ungranted at once. Its epoch less the granted count is then -9, which reads as 7 modulo 16, so the load is never granted and its bank's queue stops. A count that only ever decrements down to zero cannot wrap.

No head waits in a cycle of waits. A head with a non-zero ahead count waits for an older acquire of its wave, and its own wait count kept it from being picked until that acquire had been picked. In each queue the entries ahead of a head were picked before it. Every wait therefore points at an entry picked earlier, and the entry picked earliest among all queued entries is a head with nothing left to wait for.

Ordering models
---------------

The ordering rules are model-checked in Murphi before the RTL, at the smallest size at which requests collide. ``make model`` runs the models outside CI.

.. include:: ordering_models.rst

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a ``rob_sync`` reset synchronizer on ``core_clk``, whose output asserts asynchronously and releases on a clock edge. Core logic uses synchronous resets behind it, because the ASAP7 scan flop has no asynchronous reset. Each bank gets its own reset register, placed by its column and cleared asynchronously with the synchronizer output, so a pulse shorter than a cycle reaches every bank. The bank uses its ``rst_n`` pin without an input register, and a register of its own holds the reset for one more edge after the pin rises.

We call F1 the first edge at which the synchronizer output is low. Even for the shortest pulse the output is low at F1 and F2, so the top's logic is in reset at F2. It runs from F3, or from F4 where the synchronizer's first stage settles a cycle late. The column register rises after the first edge at which the top runs, so each bank runs two edges after the top (from F5 where the top runs from F3). A bank enters reset at the first edge at which its pin is low, which can be an edge before or after the top's logic, depending on where the two clears arrive. In every case each bank is in reset at F2, so the top never runs on a bank report loaded before the reset. A transfer that the top sent before the reset may be dropped by a bank already in reset, and the top forgets it in the same reset. No transfer that the top starts after the reset reaches a bank before the bank runs.

This rests on one path being shorter than a period. It runs from the fall of ``core_rst_n`` through the synchronizer's clear, the net to the column register and that register's clear, into the bank and through its reset fanout to every bank register. The top's constraints bound every path from ``core_rst_n`` to one period and have the timer time through the asynchronous clears. The bank's part is its input budget on ``rst_n`` (section Port budgets).

The ready and valid outputs are each gated by a synchronizer output. A reset that asserts mid-cycle would otherwise leave a ready loaded at the last edge high for one more edge, and the L1 would hand over a load that the skid buffer drops as it resets. The path from ``core_rst_n`` through the synchronizer's clear to these outputs is bounded to one period with ``set_max_delay``.

- ``alloc_ready``, ``ret0_valid`` and ``ret1_valid`` are gated by the two-stage synchronizer at the west edge.
- ``fill0_ready``, ``fill1_ready`` and ``miss_valid`` are gated by a three-stage copy at the east edge, because the west copy is a band length away. The third stage keeps the east ports closed until the west copy has released the buffers behind them, whichever edge each copy first sees the release at. The fill ports and ``miss_valid`` therefore open up to two edges after ``alloc_ready`` (one for the third stage, one more where the east copy settles a metastable first stage a cycle later than the west copy).

A core reset empties every entry, queue, buffer, acquire count and free vector, and loads each port's credit count with ``RET_CREDITS``. A fill or credit in flight across the reset is lost, so the L2 interface and the register file's return side must be reset with the core or drained first (integration notes, section Resets).

Core-ready flag
~~~~~~~~~~~~~~~

An APB access to a core-domain register crosses to ``core_clk`` by a four-phase request and acknowledge handshake. A core reset must end such an access with ``apb_pslverr`` and no effect, and must leave no request behind. The scheme is as follows:

- A core-ready flag in the core domain is cleared by either reset. It is a register reset synchronously by the synchronized core or APB reset (``register_reset_n``), and it is on the scan chains. Each reset synchronizer holds its output low for at least two edges, so even the shortest pulse clears the flag.
- The APB side reads the flag only through two ``apb_clk`` synchronizer flops, so the access state machine and the request flop always see the same value.
- While the synchronized flag is low, the APB side starts no core-domain access. A request that is already high is withdrawn, the APB side waits for the acknowledge to fall, and the access completes with ``apb_pslverr``.
- After either reset ends, the core side holds its access logic in reset until it sees, through two ``core_clk`` synchronizer flops, that the APB side has seen the flag low and has lowered its request. Only then does it set the flag again.

The last rule keeps the flag low long enough for the APB synchronizer to see even the shortest core reset pulse, and it keeps a request left from before the reset from being performed afterwards. An earlier form of the scheme fed the asynchronously cleared flag straight into the APB logic. The state flop and the request flop could then sample it differently in one cycle and leave a request high that nothing withdraws, which hangs the APB port.

The bound on when the core side is ready again is given in the interface document, section Resets.

APB reset
~~~~~~~~~

``apb_rst_n`` passes through a ``rob_sync`` on ``apb_clk`` for the APB logic, and through a second ``rob_sync`` on ``core_clk`` that resets the core-domain registers and the core-side access logic. No traffic state is reset. The APB reset clears the core-ready flag, as a core reset does, and also clears the flag's APB synchronizer, so that no request from before the reset is performed. The core side leaves the APB reset about two core cycles after ``apb_rst_n`` rises, well before the APB side, which takes two APB cycles. ``apb_pready`` and ``apb_pslverr`` are gated by the APB synchronizer's output. The top's constraints bound every path from ``apb_rst_n`` to a register to one period, and leave its path through that synchronizer's clear to the two outputs untimed, since a bound that ends at an output counts the output's budget of half the APB period against it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``core_rst_n``, ``apb_rst_n`` (ports)
     - both domains
     - reset synchronizer, asserted asynchronously
   * - APB request
     - ``core_clk``
     - two-flop synchronizer
   * - core acknowledge
     - ``apb_clk``
     - two-flop synchronizer
   * - core-ready flag
     - ``apb_clk``
     - two-flop synchronizer
   * - APB reset-seen indication
     - ``core_clk``
     - two-flop synchronizer
   * - address, write data, read data
     - either
     - held stable by the handshake while sampled

Each crossing path is bounded to one ``core_clk`` period, so its skew stays well inside the handshake.

Clocks
------

``core_clk`` enters on the west edge at the band's mid-height. A designed trunk of placed buffers, routed at double spacing, runs to the centre of the band and splits into four column taps. Its wires are left to the router rather than fixed on M6. The trunk keeps the default width, because double-width wires landing on the bank clock pins made shapes that the rect-only rule of M2 to M7 forbids, and the router could not clear them. Each tap drives the north bank, the south bank and the column's top registers. A delay branch below each tap brings the top registers to the arrival of the bank flops, since the top registers are reached about 120 ps after the tap and the bank flops about 285 ps after it, which alone would leave 165 ps of skew.

The SRAM clock pins are taken off the macro tree that the tree builder would make. After the build each SRAM gets a clock buffer of its own, fed from the net two levels above the nearest leaf buffer, which keeps the SRAM pins' load off the register branches. The plan had the SRAMs clocked about 45 ps early to cover their hold. As built, they arrive near the registers' mean instead, and their hold is met by the data paths and a few hold buffers. Figures of the bank in the closure run (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - clock pins of ``rob_bank``
     - arrival at SS
     - mean at SS
     - arrival at FF
   * - 14 SRAM clock pins
     - 207.4 to 222.5 ps
     - 215.5 ps
     - 121.5 to 134.5 ps
   * - 5,633 flop clock pins
     - 208.1 to 251.2 ps
     - 229.0 ps
     - 114.7 to 153.9 ps

The SRAM inputs need 50 ps of hold at every corner (55 ps with the derate). Their worst hold slack is +13.8 ps at FF and +89.2 ps at SS, over 728 SRAM input pins. The bank has 3,402 hold buffers (13.1% of its 25,951 cells), of which 2,078 come from the repair after the clock tree, 315 from the repair at global route and 1,009 from the hold ECO on the routed bank. By the endpoint that each delays, counted once in the first class that it reaches:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
   * - SRAM inputs
     - 17
   * - scan inputs (``SI``)
     - 1,941
   * - port registers and ports
     - 871
   * - other register inputs
     - 573

Most of them sit on the scan path, where a flop's output reaches the next flop's ``SI`` with no logic between. Clocking the SRAMs early would therefore save few buffers, and it stays an open power and area item.

Insertion is capped at 595 ps to every flop and SRAM clock pin across both levels, with skew within 100 ps, so that the unit lands on the multiprocessor's spine tap together with its neighbours. The budgets by sink are the plan's estimates:

.. list-table::
   :header-rows: 1

   * - sink
     - insertion
     - window
     - made of
   * - column tap
     - 230 ps
     -
     - port buffer and trunk to the centre and out to the column
   * - bank clock pin
     - 265 ps
     -
     - tap plus 35 ps
   * - bank flops
     - 515 ps
     - 490 to 540 ps
     - bank pin plus 250 ps inside the bank
   * - top registers
     - 515 ps
     - 490 to 540 ps
     - tap plus about 120 ps, plus the delay branch (about 165 ps)
   * - SRAM clock pins
     - 470 ps
     - 455 to 485 ps
     - bank pin plus 205 ps

Every sink then lies between 455 and 540 ps. Skew is 85 ps against 100, and the latest sink has 55 ps to spare under the cap. The top's tree uses the latency that the bank's timing model gives, measured on the routed bank.

``apb_clk`` enters on the west edge and drives only the configuration block and its synchronizers there. Its tree is short and has only the 595 ps cap.

In the ``shift`` mode both clocks run at 10 ns through the same trees and ``scan_en`` is high.

Sizes
-----

Bank cells and ENTRIES
~~~~~~~~~~~~~~~~~~~~~~

The plan sized the bank from its flop count. With *N* entries:

- entry state and CAM, 100 bits an entry (54 of state and 46 of line): 100 *N*
- dependency and age matrices: 2 *N*\ :sup:`2`
- input registers (about 440) and the read stage with three queue entries (about 1,260): 1,700

At 32 entries this gives 6,950 flops, and at about 3.2 cells a flop the estimate of 22,000 cells. The first synthesis of ``rob_bank`` at 32 entries gave 26,029 cells, of which 3,378 were ABC buffers, and 6,119 flops.

Entries per bank moves the size most, so we set ``ENTRIES`` by synthesis (the ENTRIES synthesis sweep, ORFS Yosys on the committed RTL, WC corner, RVT and LVT). The counts include every cell.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - cells
     - sectors in flight
   * - 28
     - 21,371
     - 224
   * - 29
     - 22,029
     - 232
   * - 32
     - 24,691
     - 256

29 entries come nearest the planned 22,000 cells. The 29-entry bank has 18,551 RVT and 3,471 LVT cells, among them 5,633 flops and 29 clock gates, with 3,303 um\ :sup:`2` of cell area. Its seven SRAMs take 715 um\ :sup:`2` (7 x 6.08 x 16.8 um).

Top cells
~~~~~~~~~

The requirements estimate the top's own logic at about 16,000 cells. The plan now takes the measured synthesis as the top's planned size, 32,474 cells without the bank instances, about twice the estimate. No function was padded or cut to meet the estimate. The synthesis of the closure run (ORFS Yosys, hierarchical, WC corner, LVT and RVT) breaks down as follows, with the first synthesis for comparison:

.. list-table::
   :header-rows: 1

   * - unit
     - planned (closure run synthesis)
     - first synthesis
   * - return crossbar
     - 7,436
     - 7,436
   * - fill crossbar
     - 5,751
     - 5,751
   * - allocation stage and its centre register
     - 4,055
     - 4,386
   * - fill skid buffers (2)
     - 3,958
     - 5,768
   * - release monitors (8)
     - 3,832
     - 3,832
   * - configuration block and APB port
     - 2,324
     - \-
   * - return arbiter
     - 1,776
     - 3,680
   * - acquire tracker
     - 1,284
     - \-
   * - miss buffer
     - 1,281
     - \-
   * - allocation skid buffer
     - 713
     - \-
   * - reset control, synchronizers and top-level cells
     - 64
     - \-
   * - configuration, tracker, miss buffer, allocation skid buffer and reset, together
     - 5,666
     - 6,036
   * - total, without the bank instances
     - 32,474
     - 36,889
   * - requirements' estimate
     - about 16,000
     -

The crossbars and the fill skid buffers are wide because every bank and both fill channels carry a 256-bit sector. Placement and the clock tree add buffers, and the routed top of the closure run holds about 41,000 cells.

The locked sign-off limits plan 44,000 cells for a bank and 32,000 for the top, twice the estimates of the requirements, and a synthesized netlist may reach 1.5 times that. The size check is held to the locked figures, and the estimates remain what this specification plans. The bank's synthesis is at 0.50 times its locked figure and the top's at 1.02 times.

Bank outline
~~~~~~~~~~~~

From the 29-entry synthesis:

- cells and SRAMs: 3,303 + 715 = 4,018 um\ :sup:`2`
- die area at 54%: 4,018 / 0.54 = 7,441 um\ :sup:`2`
- 2:1 outline: height = sqrt(7,441 / 2) = 61.0 um, so 122.04 x 61.02 um (2,260 sites by 226 rows)
- the core leaves one row at the south and north edges, so that the boundary rails and their vias stay inside the die, and keeps 224 rows, 54.4% used before scan

The plan's estimate had been 124 x 62 um. Swapping every flop to ``SDFHx1`` adds about 410 um\ :sup:`2`. The bank placed at SS with ideal clocks had 60% utilization after placement (placement run of the 29-entry bank).

Top outline
~~~~~~~~~~~

The top flow derives its outline from the bank LEF by the rule in its geometry script. The bank's size is rounded up to 0.432 um in x (122.256 um) and to the 0.27 um row in y (61.02 um).

- width: 4 banks of 122.256 um, 3 channels of 10.8 um and 2 keep-outs of 2.16 um = 525.74 um
- height: 2 banks of 61.02 um, the band of 77.22 um and 2 keep-outs of 2.16 um = 203.58 um
- aspect 2.58:1 and area 0.107 mm\ :sup:`2`

The channel between two bank outlines is 11.02 um, the 10.8 um channel and the 0.216 um of rounding. The core stops one row (0.27 um) short of the south and north die edges. The grid builds no rail on the die edge itself, so the channel rows along it would otherwise have no ground rail.

Band height
~~~~~~~~~~~

The banks block M1 to M6, M7 runs vertically and M8 carries power, so every horizontal bus runs in the band on M4 and M6. The worst cut, west of the centre, carries about 1,450 wires: the return trunk (604), the fill channels (538), allocation to and from the centre (about 200), and the release vector, bank reports and status (about 120). The grant vector adds 32 more, for about 1,480.

- tracks: M4 at 48 nm gives 20.8 per um, M6 at 64 nm gives 15.6 per um
- M6 power straps of the top's grid take about 6% of M6, leaving 35.5 tracks per um
- the global router's 0.25 layer adjustment leaves 26.6 usable tracks per um
- height for 80% use: 1,480 / (0.8 x 26.6) = 70 um, set to 70.2 um (260 rows) for the first placed top

The band is then set from the global-route congestion map of the placed top. At 70.2 um the first global route overflowed horizontally over the band's whole height west of the centre (x = 180 to 220 um), where the return trunk, the fill channels and the acquire broadcast cross, and cleared it only after 21 extra iterations. The band is therefore 77.22 um (286 rows), which puts the same cut at about 72% use.

West-edge pins
~~~~~~~~~~~~~~

The west edge holds allocation (96), both return ports (606), APB (81) and the clocks and resets (4), 787 pins, and 21 scan pins, 808 in all. They must lie within the band's height because the banks block the layers above and below it. Pins are kept 2.16 um off the band's outer tracks, which leaves 72.9 um.

- M4 alone, at two-track spacing (96 nm): 759 slots, too few for 808
- M4 and M6 (128 nm): 759 + 569 = 1,328 slots, 61% used

The east edge holds fill (532) and miss (58), 590 pins in the same 1,328 slots.

Bank pins
~~~~~~~~~

The bank has 791 signal pins, all on its north edge, which faces the band. At two-track spacing on M5 the 122.04 um edge has 1,271 slots, so 62% are used.

Floorplan
---------

Bank
~~~~

The bank is a 2:1 rectangle, 122.04 by 61.02 um, routed on M1 to M6 with its supply pins on its M6 straps. The seven SRAMs stand in one row, centred and flush with the south edge of the core. Their pins are on one side edge (M4), so the macros stand in back-to-back pairs, and each 9 um standard-cell channel between pairs serves the pins of two macros. The first macro faces the open area to the west. The row takes about 70 um of the width and 16.8 um of the height. The matrices, CAM and picker sit in the middle above the macros. Fill data runs from the port edge down to the SRAMs, and read data runs back up to the output queue by the port edge.

Top
~~~

The top is 525.74 by 203.58 um. Four columns of two banks sit on either side of the central band, the south row at R0 and the north row mirrored (MX), so that every bank's port edge faces the band. Channels between columns are 11.02 um wide between the bank outlines, within the 12 um limit. The allocation stage, acquire tracker and return arbiter sit at the centre of the band, about equally far from every bank. The west edge holds allocation, return, APB, clock, reset and scan pins on M4 and M6 within the band's height, with ``core_clk`` at its mid-height. The east edge holds the fill and miss pins. Signals route up to M7, and M8 and M9 carry power.

Port budgets
------------

Budgets are output and input delays outside the block, counted from the mean clock arrival at the port registers, so the clock insertion is not taken from them. The setup uncertainty of 35 ps is counted once, inside.

Top
~~~

The top budgets follow from the neighbours. The L1 tag stage and the register file are adjacent on the west edge, and the L2 interface lies across the multiprocessor on the east edge.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
     - register at the port
   * - allocation inputs, ``alloc_ready``
     - 470 ps
     - 671 ps
     - skid buffer, west edge
   * - return outputs, ``retN_credit``
     - 530 ps
     - 611 ps
     - port register, west end of the band
   * - fill inputs, ``fillN_ready``
     - 650 ps
     - 491 ps
     - skid buffers, east edge
   * - miss outputs
     - 650 ps
     - 491 ps
     - miss buffer, east edge
   * - ``miss_ready``
     - 650 ps
     - 491 ps
     - miss buffer pop, used in its own cycle
   * - APB
     - 5,000 ps (50%)
     - 4,965 ps
     - configuration block, west edge

No path runs from an input port to an output port, since every output is driven from a register.

Bank
~~~~

One set of budgets holds for all eight instances, so it is sized for the farthest bank pin. The top launches from a register at the centre of the band and crosses at most about 300 um of band. The first plan estimated that at 370 ps (about 70 ps clock to output and about 1 ps per um of buffered wire at SS) and gave the top up to about 700 ps after a bank pin. Measured on the laid-out top, the band's repeaters and the fanout at the band registers take the allocation and fill paths to about 665 ps, and the arbiter's credit logic takes the queue reports to about 840 ps after the pin. The budgets below are sized from those figures (Digenite-ROB budgets, section Bank ports).

.. list-table::
   :header-rows: 1

   * - bank ports
     - outside (top)
     - inside (bank)
     - reason
   * - registered inputs
     - 700 ps
     - 441 ps
     - about 665 ps of top path to the farthest pin; the bank needs under 270 ps
   * - ``rst_n``
     - 700 ps
     - 441 ps
     - used without a bank register for the reset fanout; the top's reset assertion through the asynchronous clears is bounded with the bank's part to one period
   * - ``queue_pop``
     - 450 ps
     - 691 ps
     - straight from the grant register, used without a bank register for the pop fanout and the release enable
   * - outputs
     - 860 ps
     - 281 ps
     - about 840 ps after the pin for the arbiter's credit logic; the bank needs about 250 ps
   * - minimum input delay
     - 0
     -
     - input hold across the boundary is closed in flat timing at FF
   * - minimum output delay
     - -40 ps
     -
     - the top's registers next to a bank are clocked after the bank's flops
   * - edge at each data input
     - ``BUFx4_ASAP7_75t_R`` through 20 fF
     -
     - a band repeater at the far end of its wire, about 80 ps at SS
   * - load on each output
     - 10 fF
     -
     - the band wire to the top's first buffer

Hold across the boundary also depends on the skew between the levels, which the budgets cannot see, so it is closed in flat timing at FF. The bank keeps 10 ps of hold margin of its own, because hold inside a block reads a few picoseconds worse in flat timing than alone. Flat timing on extracted parasitics across both levels confirms the budgets.

Power
-----

Grid
~~~~

The bank's grid runs M1 and M2 rails, M5 and M6 straps and a macro grid over the SRAMs, and its supply pins are its M6 straps. The top has its own rails and M5 and M6 straps in the band, M7 straps that join the banks' M6 pins, and an M8 and M9 mesh over the whole top. Its supply pins are its M9 straps.

The top's M7, M8 and M9 straps repeat every 5.4 um for each net (0.544 um wide on M7, 1.6 um on M8 and M9). At 10.8 um the top dropped 3.1% (fourth run, first ECO), most of it in spreading each tap's current through M8 and M9 and down to the banks. A trial on the floorplan, with the banks' measured power and the same analysis, gave 2.1% with only M8 and M9 at 5.4 um and 1.6% with M7 at 5.4 um as well. M8 and M9 allow at most 2.0 um, and wider straps at 5.4 um gained little (1.6% at 1.7 um). On the fifth run's GDS, signoff's ir item read at most 1.64% at the banks, and 8.27% along one row of cells that was fed only along its own rail. The grid now feeds that row, and the closure run reads 1.64% on VDD and 1.68% on VSS at the top, and 0.84% and 0.78% in the bank.

Estimate
~~~~~~~~

These are the plan's estimates at the typical corner. The SRAM figure is assumed, because the SRAM's Liberty is a single typical view.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAMs, 56 at 1.2 mW
     - 67
   * - flops
     - 23
   * - clock tree
     - 12
   * - band buses
     - 9
   * - other logic and leakage
     - 20
   * - total
     - 131

About 130 mW over the top's 0.103 mm\ :sup:`2` is 1.26 W/mm\ :sup:`2`, or 186 mA at 0.7 V.

IR drop
~~~~~~~

The 3% static drop per rail is shared out between the levels, since a bank cell sees the top's drop at the bank pins plus the bank's own.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - at 0.7 V
     - fed at
     - estimate
   * - ``rob_bank``
     - 1%
     - 7 mV
     - its M6 supply pins
     - 0.2%
   * - ``rob_top``
     - 2%
     - 14 mV
     - the M9 straps under each multiprocessor grid tap
     - 0.8%

The multiprocessor grid's taps on M9 are modelled as the top's M9 straps under a tap at least 16 um wide, at a pitch of at most 45 um. The M9 straps repeat every 5.4 um, so each tap covers at least two straps of each net. The ASAP7 figures in the sign-off command's help (closing, section asap7 at 20,000 cells and more) give 2.7% at 1.6 W/mm\ :sup:`2` with one source point for each bump at a 50 um pitch, and 1.3% with the points on the straps under a 16 um pad. The first scales to about 2.1% at our power density, over the top's 2%, which is why the sources are modelled as straps. Scaled by power density and by the square of the pitch, 1.3% x (1.26 / 1.6) x (45 / 50)\ :sup:`2` gives the 0.8% above. Both estimates rest on the SRAM's assumed power.

The measured power is far above the estimate. The closure run's whole signoff runs give 430.8 mW for the top, of which 402.6 mW are the eight banks at their own run's 50.3 mW and 28.2 mW the top's own cells. Of a bank's 50.3 mW, 41.4 mW are its seven SRAMs. The sign-off command adds the limits' 1.2 mW for each SRAM to the power that the SRAM's Liberty gives, and that view charges 1.345 pJ for every edge on each of its two clock pins, about 4.7 mW at 850 MHz. Each SRAM is therefore counted at about 5.9 mW rather than the 1.2 mW of the requirements, and the drop is judged at about three times the estimated power. With each SRAM at the requirements' 1.2 mW in place of the 5.9 mW that signoff counts, the same runs give 17.3 mW for a bank and 167.0 mW for the top (``make power-estimate``, which takes signoff's figures from the same two runs and replaces only the SRAMs' share).

Threshold voltages
------------------

At most 32% of the cells of each level may be SLVT. Synthesis maps to LVT and RVT only, and SLVT can enter only through timing repair. The bank's flow leaves SLVT out altogether. The top's repairs may use it, for the return arbiter's credit logic behind the east column's queue reports, which on LVT alone missed the bank budgets at global route. The closure run of release 1.0 has no SLVT cell at either level (0% of the bank's 25,951 and of the top's 41,371 placed cells, ``make slvt-share``). The share is counted on the final netlist of each level by the project's own check, since the sign-off command does not measure it.

Scan
----

Every flop outside the synchronizers is swapped to ``SDFH`` by the flow's own script and stitched by location. ``SDFH`` has only an inverted output and no asynchronous reset, so chains may invert, and the core logic uses synchronous resets. Chains do not mix clocks and never end on a synchronizer's first stage. The bank has four chains, and each top chain 0 to 7 runs through the four chains of one bank in series, so the longest holds 5,633 flops (four bank chains of 1,408 and 1,409 in the placed 29-entry bank), 56 us a load at 100 MHz. The chain map is in the interface document, section Scan.

The ``shift`` mode is timed at 10 ns with ``scan_en`` high. The flow leaves ``scan_en`` free, so shift paths get hold repair.

Verification
------------

A reference model of the ports and the two Murphi models (see Ordering models) come before the RTL. The self-checking testbench of ``rob_top`` is written from this specification and the interface document, independently of the RTL, and checks every returned sector against the reference model. Each run prints its figures and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
     - figures and limits
     - on the RTL
   * - ``+test=workload``
     - sustained traffic spread over the banks, with L2 taking every miss and credits returned at once. It gives the activity for power.
     - ``sectors_per_kcycle`` at least 1000, and each bank's release-to-return latency
     - 1000, and 6 in every bank
   * - ``+test=uncontended``
     - one release at a time in each bank, both ports free
     - ``release_to_return_max`` 6, ``release_to_return_spread`` 0, ``acquire_return_gap_max`` at most 5, ``same_line_return_gap_max`` 1
     - 6, 0, 4 and 1
   * - ``+test=same_line``
     - same-line chains in one bank, allocation in the predecessor's pick cycle, reuse of the freed entry
     - every load returns in order
     - pass
   * - ``+test=acquire_order``
     - an older plain load filled after a younger acquire's release, an old plain load passed by twelve younger acquires of its wave, and seven acquires ungranted with an eighth held at allocation
     - every load returns in order
     - pass
   * - ``+test=contention``
     - banks contending for the ports against withheld credits while an acquire is released and its younger loads wait in other banks, a younger load in a bank whose output queue holds zero to three released sectors waiting for credits, and seven acquires of one wave released in seven banks with every credit spent
     - ``contended_acquire_release_gap_max`` at most 5 where the load's bank has room, a load behind three held sectors released in the cycle of its bank's first pop from cycle 4 on, and return order
     - 4
   * - ``+test=core_reset``
     - core reset alone while idle and in mid-traffic, asserted at a random point within a cycle, and transfers in the first cycle after it ends
     - no handshake after the reset, credits restored
     - pass
   * - ``+test=reset_pulse``
     - twelve core reset pulses shorter than a cycle, each with sectors held for the ports and an acquire picked from two cycles before to two cycles after the pulse, then loads and acquires on every wave
     - no sector from before the reset returns, the acquire's wave keeps working, return order
     - pass
   * - ``+test=apb``
     - every register, APB reset alone in mid-traffic, APB accesses during a short core reset pulse, and an access in the first cycle after each reset
     - error and no effect where stated
     - pass
   * - ``+test=errors``
     - fill to an entry that is not waiting, two fills for one tag, parity injection, ``STATUS`` first-error capture and clearing
     -
     - pass
   * - ``+test=backpressure``
     - ``miss_ready`` low for long stretches and then high every cycle, credits withheld, fill gaps, both fill channels on one bank
     - no miss taken twice
     - pass
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic, resets and register accesses against the reference model
     -
     - pass

Every run passes on the RTL under Verilator. In the sign-off command's mutant run, which reads the RTL through Yosys without its delays, ``+test=apb`` fails at a core reset with ``fill0_ready`` and ``fill1_ready`` still high 0.3 ns after ``core_rst_n`` falls, and this stands as pending. The limits on the figures are the specification's and stand as goals in the top's sign-off configuration. Every counterexample found by the Murphi models becomes a directed case in one of these runs.

The sign-off command also runs the testbench on the synthesized and final netlists, measures line and branch coverage over all runs, and injects mutants, which the runs must catch. The project's own scripts cover a scan shift simulation through every chain, a short four-state simulation (Icarus) in which no control output is unknown after reset, and flat timing across both levels.

Sign-off
--------

``signoff/rob_bank.toml`` and ``signoff/rob_top.toml`` configure the command for the two levels, each including its locked limits. The bank is run whole first, then the top, whose ``levels`` check needs the bank's pass on the same GDS and RTL. Both modes are timed at SS with maximum RC and FF with minimum RC, with 5% derates and 10% on the SRAM, whose view is typical only.

CI runs ``signoff run --only lock,design,bench`` with mutants, the bank flow through global placement, ``signoff run --early`` on each level, and the floorplan check, which holds the placed design and the flow's settings to the floorplan and scan targets (utilization, keep-outs, pin sides and layers, macro orientation, chains, routing layers). ``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the command and the project's own scripts:

- flat timing in both modes and at both corners, on both final netlists with each bank's parasitics
- clock insertion and skew over every flop and SRAM clock pin of both levels, against 595 and 100 ps
- the SLVT share of each level
- the scan shift simulation and the four-state simulation
- the per-bank latency table from the workload run

The design is signed off when one such run gives ``SIGNOFF PASS`` at both levels and these scripts pass. Until then every miss is listed in ``signoff/pending`` with its figure. The hand-off views are listed in the integration notes.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - figures
   * - first synthesis of ``rob_bank`` (32 entries)
     - 26,029 cells, 6,119 flops
   * - ENTRIES synthesis sweep
     - ``ENTRIES`` = 29, 22,029 cells, 3,303 um\ :sup:`2`, bank outline
   * - placement of the release loop change (32 entries)
     - worst slack -12.6 ps before, +82.7 ps after, at SS with ideal clocks
   * - placement run of the 29-entry bank
     - worst slack +89.3 ps at SS with ideal clocks, 60% after placement
   * - first synthesis of the top (black boxes)
     - 36,897 cells
   * - first placement of the top
     - 43,550 placed top cells, worst slack -224.9 ps at SS, floorplan check 11 of 11
   * - placement run 3 of the arbiter rework
     - 38,799 placed top cells, worst slack +18.5 ps at SS in the ``func`` mode, TNS 0
   * - four-state simulation (Icarus)
     - no unknown control output in 671 core and 79 APB cycles after reset
   * - closure run (``make signoff`` at commit 7ef7db5; its record is the Closure run document of the runs folder)
     - SIGNOFF PASS at both levels; bank setup +67.3 ps at SS and hold +12.8 ps at FF, top setup +29.9 ps and hold +10.6 ps; flat timing +35.8 ps setup at SS and +8.7 ps hold at FF; insertion 449.8 to 513.8 ps at SS; drop 0.84% in the bank, 1.64% and 1.68% at the top; 3,402 hold buffers in the bank; power 50.3 and 430.8 mW
   * - testbench and Murphi models
     - see Verification and Ordering models

The placement runs used stand-in bank views and the 32-entry bank outline, so their slack was an estimate; the closure run's figures are on the routed banks' own views. Every figure that rests on the SRAM's typical-only Liberty is an estimate: the bank's paths to and from its SRAMs, and power and IR drop, which count the SRAM's Liberty power (section Power).
