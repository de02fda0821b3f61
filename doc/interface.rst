Interface of Digenite-ROB
=========================

Digenite-ROB returns texture L1 misses to the register file in the order that the ordering rules require, whatever order L2 fills them in. This note gives what is seen at the ports of ``rob_top`` and of its partition ``rob_bank``, and at the APB registers. A testbench can be written from it alone.

All times are in cycles of ``core_clk`` unless an APB cycle is named. A transfer on a valid/ready port happens at a rising edge of ``core_clk`` at which both valid and ready are high. Edge *n* ends cycle *n*.

Clocks, resets and parameters
-----------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - description
   * - ``core_clk``
     - clock
     - 1176 ps (850 MHz). Every port except APB is synchronous to its rising edge.
   * - ``apb_clk``
     - clock
     - 10 ns, asynchronous to ``core_clk``. APB ports are synchronous to it.
   * - ``core_rst_n``
     - reset
     - Active low, asserted asynchronously, released synchronously inside the unit.
   * - ``apb_rst_n``
     - reset
     - Active low, asserted asynchronously, released synchronously inside the unit.
   * - ``ENTRIES``
     - parameter of ``rob_bank``
     - Entries per bank, 24 to 32. The value used is given in the specification.
   * - ``RET_CREDITS``
     - parameter of ``rob_top``
     - Return credits per port after a core reset, default 8. It must equal the register file's buffer depth for each port.

Top-level ports
---------------

Allocation (west edge, from the L1 tag stage)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``alloc_valid``
     - in
     - 1
     - A load is offered.
   * - ``alloc_ready``
     - out
     - 1
     - The unit can take it. Driven from a register, gated low by the core reset.
   * - ``alloc_wave``
     - in
     - 5
     - Wave slot, 0 to 31.
   * - ``alloc_line``
     - in
     - 46
     - 128-byte line address.
   * - ``alloc_sector``
     - in
     - 2
     - 32-byte sector within the line.
   * - ``alloc_dest``
     - in
     - 8
     - Destination register, returned unchanged.
   * - ``alloc_lanes``
     - in
     - 32
     - Lane mask, returned unchanged.
   * - ``alloc_acquire``
     - in
     - 1
     - The load is an acquire.

Miss request (east edge, to the L2 interface)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``miss_valid``
     - out
     - 1
     - A miss is offered. Driven from a register, gated low by the core reset.
   * - ``miss_ready``
     - in
     - 1
     - L2 takes the miss in this cycle.
   * - ``miss_tag``
     - out
     - 8
     - ``{bank[2:0], entry[4:0]}`` of the allocated entry.
   * - ``miss_line``
     - out
     - 46
     - ``alloc_line`` of the load.
   * - ``miss_sector``
     - out
     - 2
     - ``alloc_sector`` of the load.

Fill, two channels (east edge, from the L2 interface); ``fill1_*`` is the same as ``fill0_*``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fill0_valid``
     - in
     - 1
     - A sector is offered.
   * - ``fill0_ready``
     - out
     - 1
     - The unit can take it. Driven from a register, gated low by the core reset.
   * - ``fill0_tag``
     - in
     - 8
     - ``miss_tag`` of the miss that this fill answers.
   * - ``fill0_data``
     - in
     - 256
     - The sector, byte 0 in bits 7:0.

Return, two ports (west edge, to the register file); ``ret1_*`` is the same as ``ret0_*``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ret0_valid``
     - out
     - 1
     - A sector is returned in this cycle. Driven from a register, gated low by the core reset.
   * - ``ret0_wave``
     - out
     - 5
     - ``alloc_wave`` of the load.
   * - ``ret0_dest``
     - out
     - 8
     - ``alloc_dest`` of the load.
   * - ``ret0_lanes``
     - out
     - 32
     - ``alloc_lanes`` of the load.
   * - ``ret0_data``
     - out
     - 256
     - The filled sector.
   * - ``ret0_credit``
     - in
     - 1
     - High for one cycle for each buffer entry that the register file frees.

Configuration (west edge), APB3 on ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out, all three driven from registers.

Scan (west edge): ``scan_en`` in, ``scan_in[9:0]`` in, ``scan_out[9:0]`` out. They are used only in the shift mode and are described under Scan below. In the functional mode ``scan_en`` is held low.

Protocols
---------

Allocation
~~~~~~~~~~

Loads are taken in the order in which they are offered, and that order is program order within each wave. The L1 must hold ``alloc_valid`` and the payload until the transfer. ``alloc_ready`` is a register output and may be high while nothing is offered. Each accepted load is allocated an entry in the bank ``bank = XOR-fold of alloc_line``, where bit *k* of the bank is the XOR of every ``alloc_line[j]`` with *j* mod 3 equal to *k*. The entry is the lowest-numbered free entry of that bank.

Allocation stalls, and ``alloc_ready`` falls once the skid buffer is full, when:

- the load's bank has no free entry,
- the miss buffer is full, because L2 holds ``miss_ready`` low, or
- the load is an acquire and its wave already has seven acquires that have been allocated and not yet granted a return port.

A stall holds every load behind it, since allocation is in order.

Miss request
~~~~~~~~~~~~

Each accepted load produces exactly one miss, in allocation order. ``miss_valid`` stays high with the same payload until L2 takes it, and ``miss_ready`` acts in its own cycle: a miss is taken exactly once at each edge where both are high, and the next miss can be offered in the following cycle. The unit offers a miss no earlier than the cycle in which its bank writes the entry, so a fill can never reach an entry before its allocation, whatever the L2 latency.

Fill
~~~~

Each channel takes one sector per cycle. ``fillN_ready`` is a register output. A fill carries the tag of an outstanding miss. The two channels are independent; both may carry fills for one bank in one cycle, and the unit then writes them one after the other. Channel 0 goes first at the first such meeting after a core reset, and after that the channel that waited at the last meeting on any bank goes first. A fill whose tag names an entry that is not allocated and waiting for its fill (free, already filled, or an entry number of ``ENTRIES`` or more) is accepted and dropped, and sets the fill error in ``STATUS``. Two fills for one tag are an L2 fault: the first written is kept and the second is dropped as above.

Return
~~~~~~

Each port returns one sector per cycle while it holds a credit. The unit holds ``RET_CREDITS`` credits per port after a core reset, spends one with each cycle of ``retN_valid``, and gets one back with each cycle of ``retN_credit``. A credit returned while the count is already ``RET_CREDITS`` is a register file fault and is ignored. Every returned sector carries the wave, destination, lane mask and data of one allocated load, and every allocated load is returned once. Which port carries a sector is free.

Ordering rules
~~~~~~~~~~~~~~

A load is older than another load of its wave if it was allocated first. Two loads are of the same line if they have the same ``alloc_wave`` and ``alloc_line`` (the sector may differ).

1. Loads of one wave to one line return in allocation order, each in a later cycle than the one before it.
2. No load returns in or before the cycle in which an older acquire of its wave returns. An acquire may return before older ordinary loads of its wave.
3. Every other load may return as soon as its fill has landed. Loads with no ordering relation may return in any order, on either port, and in one cycle.

Latencies
~~~~~~~~~

A release is the cycle in which a bank picks an entry to return. Without port contention (both ports holding credits, no other bank returning):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - release
     - ``retN_valid``
     - exactly 6, the same for every bank
   * - release of a load
     - release of the next same-line load of its wave, already filled
     - 1
   * - release of an acquire
     - the earliest release of a younger, filled load of its wave, in any bank
     - at most 5 where the load's bank has room in its output queue. The load is ready by then whatever the ports are doing, and a bank whose output queue holds three released sectors releases nothing before the cycle in which one of them is popped, three cycles before that sector's ``retN_valid``.
   * - return of an acquire
     - return of a younger load of its wave that was filled and had no same-line wait at the acquire's release
     - at most 5

A bank releases at most one entry per cycle, oldest ready entry first. The unit sustains one sector per cycle from allocation to return when traffic is spread evenly over the banks, L2 holds ``miss_ready`` high and fills each miss within 223 cycles of taking it, and the register file, with ``RET_CREDITS`` of at least 4, returns credits at once. It takes up to two fills and gives up to two returns in one cycle when they concern different banks.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - Allocation of a same-line load in the cycle in which its older same-line load is released
     - The new load does not wait for the released one; it is ready once filled. An entry freed by that release can be allocated again, and the reused entry never waits on itself.
   * - Allocation into an entry in the cycle after that entry's release
     - Cannot happen: an entry is freed only after its SRAM read, and reported free to allocation a cycle later.
   * - Two ready entries in one bank
     - The older is released first.
   * - Both fill channels on one bank
     - Written one a cycle; see Fill.
   * - Both return ports in one cycle
     - Carry two different banks' sectors. Neither is ordered before the other, so rule 1 and 2 pairs never share a cycle.
   * - An acquire released while a younger load of its wave is being allocated
     - The younger load waits for the acquire exactly when the acquire was allocated first; a release that arrives as the load is written is already counted in the load's wait count.
   * - Eight banks contending for the ports while an acquire waits
     - The acquire's younger loads still become ready within five cycles of its release, and none is granted a port before the acquire.
   * - APB access while ``core_rst_n`` is asserted, or before the core side is ready after it
     - Completes with ``apb_pslverr`` high and no effect; see Resets.
   * - A write to ``MON_COUNT[b]`` in the cycle in which bank *b* returns a sector
     - The clear wins, and that sector is not counted.
   * - A write that clears a ``STATUS`` bit in the cycle of a new error of that kind
     - The new error sets the bit again, and is recorded as the first error if the write leaves [1:0] both zero.
   * - Two errors in one cycle
     - The lower bank is recorded as the first, and a parity error before a fill error of the same bank.

Registers
---------

APB3 with wait states: ``apb_pready`` is low in the access phase until the register answers. ``ID`` and ``PARAMS`` answer in the first access cycle, or the second for an access whose setup cycle falls within the APB reset synchronizer's two cycles. The other registers are held in the ``core_clk`` domain, and an access to them takes a handshake of a few cycles of both clocks (at most 12 APB cycles from the setup cycle to the cycle in which ``apb_pready`` is high). An access to an address not listed, a write to a read-only register, or an access to a core-domain register while the core side is not ready completes with ``apb_pslverr`` high, ``apb_prdata`` zero and no effect. Addresses are byte addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4201
     - Identification.
   * - 0x004
     - ``PARAMS``
     - RO
     - see fields
     - [7:0] ``ENTRIES``, [15:8] ``RET_CREDITS``.
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - [0] parity error, [1] fill error (fill to an entry that is not waiting). [6:4] bank and [12:8] entry of the first error, [16] its kind (0 parity, 1 fill). The first-error fields are loaded when an error occurs while [1:0] are both zero, and held until then. Writing 1 to bit 0 or 1 clears it.
   * - 0x00C
     - ``PARITY_INJECT``
     - RW
     - 0
     - [7:0] one bit per bank. While a bit is set, each fill written in that bank stores byte 0's parity inverted, so its read reports a parity error.
   * - 0x100 + 16b
     - ``MON_COUNT[b]``
     - RW
     - 0
     - Sectors returned from bank *b*. A write of any value clears ``MON_COUNT``, ``MON_SUM`` and ``MON_MAX`` of the bank.
   * - 0x104 + 16b
     - ``MON_SUM[b]``
     - RO
     - 0
     - Sum of their release-to-return latencies.
   * - 0x108 + 16b
     - ``MON_MAX[b]``
     - RO
     - 0
     - [7:0] the largest release-to-return latency.

*b* is 0 to 7. The release-to-return latency of a sector is the number of cycles from its release to the cycle in which its ``retN_valid`` is high, 6 without contention, saturating at 255. Count and sum wrap at 2\ :sup:`32`. A parity error does not stop the return: the sector is returned as it was read.

Resets
------

Each reset asserts at any time, and the unit takes it as asynchronous. While a domain's logic is in reset no port of that domain accepts a transfer. A reset pulse must be at least the minimum pulse width of the synchronizer flops' asynchronous clear in the cell library. The testbench applies pulses down to 50 ps, shorter than a ``core_clk`` cycle and with no clock edge inside them.

Core reset alone (``core_rst_n`` low, ``apb_rst_n`` high):

- ``alloc_ready``, ``fill0_ready``, ``fill1_ready``, ``miss_valid``, ``ret0_valid`` and ``ret1_valid`` fall within the cycle in which the reset asserts, and no transfer completes at any later edge until the reset has ended, nor at the first two edges after ``core_rst_n`` rises. The fill ports and ``miss_valid`` may open up to two edges after ``alloc_ready``.
- Every entry, queue, miss and fill buffer, acquire count and free vector is emptied. Each port's credit count is set to ``RET_CREDITS``. ``retN_credit`` is ignored while in reset.
- The core-domain registers (``STATUS``, ``PARITY_INJECT`` and the monitors) return to their reset values.
- A fill or credit that was in flight is lost, so the L2 interface and the register file's return side must be reset with the core, or drained first (integration notes).
- APB keeps running. An access to a core-domain register completes with an error from the moment the reset is seen until the core side is ready again, which is at most 8 APB cycles after ``core_rst_n`` rises. ``ID`` and ``PARAMS`` answer as usual. An access that a core reset meets completes with ``apb_pslverr`` and has no effect if the core side had not yet performed it; a write that had been performed is lost with the rest of the core-domain state, and a read that had been performed completes normally with the value read, or with ``apb_pslverr`` and ``apb_prdata`` zero where the reset clears the acknowledge before the APB side has seen it.

APB reset alone (``apb_rst_n`` low, ``core_rst_n`` high):

- ``apb_pready`` and ``apb_pslverr`` are low while in reset. Every register returns to its reset value, including the core-domain registers, whatever access was in flight.
- An access to a core-domain register completes with ``apb_pslverr`` and no effect until the core side is ready again, at most 8 APB cycles after ``apb_rst_n`` rises.
- Traffic keeps running: allocation, fills, misses and returns are not disturbed.

After either reset ends, an access or transfer offered in the first cycle is taken as soon as the port's ready allows, and completes normally, except an access to a core-domain register before the core side is ready again.

Scan
----

The unit is scanned through muxed scan flip-flops in the ``shift`` mode, with both clocks at 10 ns and ``scan_en`` high. Chains hold flip-flops of one clock only. Reset synchronizers and the two-stage clock-crossing synchronizers are not on any chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[k]`` through chains 0 to 3 of ``u_bank<k>`` in order to ``scan_out[k]``
   * - 8
     - ``core_clk``
     - the top's own ``core_clk`` flip-flops
   * - 9
     - ``apb_clk``
     - the APB flip-flops

Scan flip-flops have only an inverted output, so a chain may invert; the shift simulation reads each chain's length and polarity from the stitching report.

Partition ports (``rob_bank``)
------------------------------

Every port is synchronous to ``clk``, except that ``rst_n`` can fall at any point in a cycle. Every input but ``queue_pop``, ``rst_n`` and ``scan_en`` is registered at the bank's edge before use, and every output is driven from a register. Cycle numbers below are those of the release pipeline, cycle 0 being the release.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - ``core_clk``.
   * - ``rst_n``
     - in
     - 1
     - Reset, low active, from the column's bank reset register in the top.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four chains.
   * - ``alloc_valid``
     - in
     - 1
     - Write an entry.
   * - ``alloc_entry``
     - in
     - 5
     - Entry number, lowest free.
   * - ``alloc_wave``, ``alloc_line``, ``alloc_dest``, ``alloc_lanes``, ``alloc_acquire``
     - in
     - 5, 46, 8, 32, 1
     - The load.
   * - ``alloc_wait``
     - in
     - 3
     - Older acquires of the wave not yet released, counted as the entry is written.
   * - ``alloc_ahead``
     - in
     - 3
     - Older acquires of the wave not yet granted a return port, counted as the entry is written.
   * - ``fill_valid``, ``fill_entry``, ``fill_data``
     - in
     - 1, 5, 256
     - One fill.
   * - ``release_vector``
     - in
     - 32
     - Bit *w* set: one acquire of wave *w* was released. Sampled at the bank's edge that ends cycle 2 of that release, and applied at the next edge to each non-zero wait count of wave *w*.
   * - ``grant_vector``
     - in
     - 32
     - Bit *w* set: one acquire of wave *w* was granted a return port. Sampled at a bank edge and applied at the next edge to each non-zero ahead count of wave *w*, in the entries, the read stage and the output queue.
   * - ``parity_inject``
     - in
     - 1
     - Invert byte 0's stored parity on each fill.
   * - ``queue_pop``
     - in
     - 1
     - From the top's grant register: pop the output queue's head at this edge. Used without a bank input register.
   * - ``release_valid``, ``release_wave``
     - out
     - 1, 5
     - An acquire of that wave was released in the previous cycle.
   * - ``free_valid``, ``free_entry``
     - out
     - 1, 5
     - An entry was read and is free again.
   * - ``queue_count``
     - out
     - 2
     - Output queue occupancy, 0 to 3.
   * - ``queue_wave0``, ``queue_acquire0``, ``queue_ahead0``
     - out
     - 5, 1, 3
     - Wave, acquire flag and ahead count of the queue's head.
   * - ``queue_wave1``, ``queue_acquire1``, ``queue_ahead1``
     - out
     - 5, 1, 3
     - The same for the entry behind the head.
   * - ``head_dest``, ``head_lanes``, ``head_data``, ``head_age``
     - out
     - 8, 32, 256, 8
     - The head's payload, and the cycles since its release (saturating at 255).
   * - ``parity_error_valid``, ``parity_error_entry``
     - out
     - 1, 5
     - A read found a byte parity error.
   * - ``fill_error_valid``, ``fill_error_entry``
     - out
     - 1, 5
     - A fill named an entry that is not waiting.

Alignment at the partition boundary:

- An allocation sampled at edge *a* is written into its entry at edge *a* + 1, and the entry can be released from cycle *a* + 2.
- ``alloc_wait`` sampled at edge *a* leaves out every release whose ``release_vector`` bit the bank samples at edge *a* or earlier, and counts every later one. ``alloc_ahead`` does the same for ``grant_vector``. The top meets this by decrementing its counts at the edge that loads the vector register, and by taking the snapshot from the counts' next value.
- A release in cycle 0 is reported on ``release_valid`` in cycle 1 and ``free_valid`` in cycle 2. The entry written into the output queue at edge 1 shows in ``queue_count`` from cycle 2.
- ``queue_pop`` high in cycle *c* removes the head at edge *c*. The bank releases an entry only while its output queue, with the entry in its read stage and less a pop in the same cycle, holds at most two.
- A ``queue_aheadN`` output in cycle *c* reflects every ``grant_vector`` bit sampled at edge *c* - 2 or earlier.
- ``head_age`` in cycle *c* is *c* less the head's release cycle, so an uncontended head popped in cycle 3 shows 3.
- ``queue_wave1``, ``queue_acquire1`` and ``queue_ahead1`` mean something only while ``queue_count`` is 2 or more, and the ``head_*`` and ``queue_*0`` outputs only while it is 1 or more. A ``queue_pop`` on an empty queue is ignored.
- ``parity_error_valid`` is reported with ``free_valid``, in cycle 2 of the release. ``fill_error_valid`` is reported in cycle *f* + 2 for a fill sampled at edge *f*.
- An ``alloc_entry`` of ``ENTRIES`` or more writes nothing. The top never sends one.
- The bank's logic is in reset at every edge at which ``rst_n`` is low and at the first edge at which it is high again, so it runs from the second edge after ``rst_n`` rises.
- ``scan_en`` reaches the clock gates' test enables directly.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``rob_sram_32x46``
     - ``clk``, ``read_enable``, ``read_address[4:0]``, ``read_data[45:0]``, ``write_enable``, ``write_address[4:0]``, ``write_data[45:0]``
     - One ``fakeregfile_32x46``, both ports on ``clk``, every write mask bit set. Read data appear after the edge that samples the address and hold until the next read.
   * - ``rob_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - Latch-based clock gate; ``gated_clk`` runs while ``enable`` or ``test_enable`` was high before the rising edge.
   * - ``rob_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two flip-flops in series, cleared asynchronously by ``rst_n``. With ``d`` tied high it is a reset synchronizer.
