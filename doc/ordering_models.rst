We check the ordering rules with two Murphi models, run by rumur. The message model treats the unit as agents that exchange messages with arbitrary delays, and checks that every message finds the state that expects it. The pipeline model steps the unit one ``core_clk`` cycle at a time, with the dependency matrix, the wait and ahead counts, both vectors, the output queues and the return arbiter, and checks the same properties against the exact register timing. Both are in ``model/``, and ``make model`` generates, compiles and runs them in ``build/model/``.

Message model
~~~~~~~~~~~~~

``model/rob_messages.m`` holds the L1, the allocation stage with its free vectors and per-wave counts, the banks, L2, the return arbiter and the register file. Each bank has entries with line, wave, wait and ahead count, dependency bits and age, and a three-entry output queue. A message that arrives where its receiver does not expect it is an error.

.. list-table::
   :header-rows: 1

   * - message
     - path
     - the receiver expects
   * - allocation
     - allocation stage to bank, in one channel with the broadcasts
     - a free entry
   * - miss
     - miss buffer to L2, once the bank has written the entry
     - a tag that is not outstanding
   * - fill
     - L2 to bank, on either channel
     - an entry waiting for its fill
   * - release
     - bank to tracker at the pick, then broadcast to every bank
     - a wave with an unreleased acquire
   * - grant
     - arbiter to every bank, when the granted head is an acquire
     - a wave with an ungranted acquire
   * - return
     - arbiter to a register file port
     - a free buffer entry, and a load that is outstanding
   * - credit
     - register file to arbiter
     - a count below ``RET_CREDITS``
   * - free
     - bank to allocation stage
     - an entry that allocation holds as taken

The arbiter grants a head when its ahead count is at most the number of grants of its wave still queued toward that bank, which is what the top knows of its own recent grants. A grant fixes the return order, because the path from the grant to the port has one length for every bank, so the return is delivered and checked at the grant.

Pipeline model
~~~~~~~~~~~~~~

``model/rob_pipeline.m`` has one rule, a clock cycle, with the environment's choices as its parameters: the load that the L1 offers, the entry that L2 fills and the port on which the register file frees a buffer entry. The cycle reads every register at its start and writes them all at its closing edge. The registers and the edges at which they load are those of the architecture and of the interface document (section Partition ports), with cycle 0 the pick.

.. list-table::
   :header-rows: 1

   * - register
     - loaded at
     - content
   * - ``allocation_out``
     - edge *s*, the allocation stage's cycle
     - entry, load, and the wait and ahead snapshots from the counts' next value
   * - ``allocation_in``
     - edge *s* + 1
     - the bank input register, sampled with the vectors
   * - bank entry
     - edge *s* + 2
     - written without the vectors sampled with it
   * - read stage, ``release_valid``
     - edge 0
     - the released load, and the release of an acquire
   * - output queue, ``free_valid``
     - edge 1
     - the read load, and the freed entry
   * - ``release_top``, free bit
     - edge 1, edge 2
     - tracker vector and count, allocation's free vector
   * - ``release_bank``
     - edge 2
     - applied to the wait counts at edge 3
   * - grant register
     - edge *g*, the arbiter's cycle
     - the bank and port, pop at edge *g* + 1
   * - ``grant_vector``, ungranted count
     - edge *g* + 1
     - the top's grant vector, from the head popped in cycle *g* + 1
   * - ``grant_bank``
     - edge *g* + 2
     - applied to the ahead counts at edge *g* + 3, so the report reflects it from cycle *g* + 4

The bank picks the oldest ready entry in every cycle and releases it while its queue, with the read stage and less a pop in the same cycle, holds at most two. The pick clears the entry's dependency column whether or not it is released, as the bank does to keep the queue room out of its release loop. An entry picked without room stays valid and ready, so it is picked again in the next cycle, and the entries that waited for it are younger and cannot be picked first.

The arbiter works from the queue registers and the pending pop, looking at the second queue entry when the head is being popped. The grant of cycle *g* reaches the ahead counts through three registers, so a report in cycle *c* leaves out the grants of cycles *c* - 3 to *c* - 1. A candidate is eligible when its ahead count is at most the number of its wave's acquire grants in those three cycles: the head popped in this cycle, ``grant_vector`` and ``grant_bank``. The grant of the current cycle is never counted. The arbiter grants up to two banks round robin, each on the lowest-numbered port that holds a credit.

The allocation stage decrements its ungranted count at the edge that loads ``grant_vector``, takes both snapshots from the counts' next value, and tests the acquire limit on the current count, as the design does.

Four constants select the variants: ``EPOCH_ORDER`` (the replaced 2-bit epoch comparison), ``DR1_FIX``, ``DR2_FIX`` and ``CORRECTION_CYCLES`` (the number of recent grant cycles that the arbiter counts, 3 in the design). ``ROOM_COVERS`` is set only in the shallow run (see Sizes). The wait and ahead counts are 3 bits wide, as in the design, so a decrement without the non-zero guard wraps from 0 to 7.

Checks
~~~~~~

Every load in the pipeline model carries two exact counts that the design does not have: its wave's older acquires not yet released, and not yet popped. Both are taken at allocation and decremented wherever the load is.

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - every outstanding load is held exactly once (allocation message, entry or queue), an entry that allocation may take is neither owned nor waiting for a fill
     - allocation never meets an owned entry, no entry is allocated again before its SRAM read, no free report for a free entry
   * - data
     - every return carries its load's wave, line and sector
     - every pop carries the fill written for its own load
   * - rule 1
     - at the grant no older load of the wave to the line is outstanding
     - at the release no older entry of the wave and line is valid, and a bank pops once a cycle
   * - rule 2
     - at the grant no older acquire of the wave is outstanding
     - at the pop no older acquire of the wave is unpopped, counting pops of the same cycle, and no load is released before an older acquire
   * - counts
     - counts stay in range, credits are conserved, no credit above the limit
     - counts stay in range, at most one release and one grant of a wave per cycle, no credit above the limit
   * - latency
     - not stated
     - a load whose older acquires are all released has a wait count covered by the releases still in flight, so it is ready by cycle 4 of the last release, and the arbiter never holds back a load whose older acquires have all returned
   * - deadlock
     - the L1 may stop offering loads at any time, and every outstanding load must then return
     - the same

A deadlock shows as a state with no enabled rule in the message model, and as a cycle that no longer changes the state in the pipeline model. A release flight is at most three cycles (``release_valid``, ``release_top``, ``release_bank``), so a wait count covered by it is zero by cycle 4 of the release, against the interface's bound of five.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - pipeline model
     - design
   * - banks, entries per bank
     - 2, 2
     - 2, 2
     - 8, 29
   * - waves, lines
     - 2, 2
     - 2, 2
     - 32, 2\ :sup:`46`
   * - loads outstanding at the L1
     - 3
     - 3
     - up to 232
   * - acquires of a wave between allocation and grant
     - 1
     - 2
     - 7
   * - return ports, credits per port
     - 2, 1
     - 2, 1
     - 2, ``RET_CREDITS``
   * - output queue
     - 3
     - 3, and 1 in the shallow run
     - 3
   * - top-to-bank channel, miss buffer
     - 2, 1
     - registers
     - registers

A line maps to bank ``line mod 2``. Two banks let an acquire and a younger load of its wave sit in different banks, two entries let a same-line pair and an entry reuse meet in one bank, and three loads let an acquire sit between two loads of its wave. Waves are a scalarset in both models and load slots in the message model, so symmetric states are stored once. The pipeline model needs two ungranted acquires of a wave for two of the three unreflected grant cycles to hold a grant of that wave together. Three grants of one wave in three cycles in a row would need three ungranted acquires, so the arbiter's term for an ahead count of 3 is not reached (see below).

With three loads and a three-entry queue, the queue never lacks room while a picked entry waits, because that takes four loads, and five with a dependent entry. The shallow run therefore repeats the pipeline model with a one-entry queue (``QUEUE_DEPTH`` 1), where three loads reach both. Cover properties make each run fail if it does not reach what it is there for: a head cleared by the third grant cycle and an ahead count of 2 in both runs, and in the shallow run a pick without room while a younger same-line entry, its dependency bit already cleared, waits behind it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Two lines in one bank. Each bank sees one line, so the CAM's line compare is not exercised. A compare that ignored the line would only add dependencies on older entries, which costs throughput but cannot break order or deadlock.
- The fill crossbar's conflict stage. The message model lets L2 deliver any outstanding fill at any time, and the pipeline model lets it fill any waiting entry from the cycle after the write, one per cycle.
- The skid buffers and port registers ahead of the allocation stage, and the miss buffer stall in the pipeline model. A stalled offer is withdrawn rather than held, which gives the same set of offer sequences.
- The return path after the grant (message model) or the pop (pipeline model). It has one length for every bank, so order and data are checked where the order is fixed. The uncontended six-cycle latency is not checked.
- The release report's delay in the message model. It is taken with the pick, since the tracker counts it before the acquire can be granted. The free report is also taken with the pick, which is the earliest reuse.
- Data values. The message model gives each load its line and a sector that no other outstanding load of its line has, as far as two sectors allow. The pipeline model keeps only a flag that the SRAM row holds the fill of the load that will read it.
- Three ungranted acquires of one wave. The arbiter's count of recent grants is exercised up to two, and an ahead count of 3 is never formed. The rule that makes the count safe (acquires of a wave are granted in order, so the unreflected grants go to the oldest acquires first) does not depend on the number.
- Destination, lane mask, parity, resets and APB.

Decisions
~~~~~~~~~

The models needed these choices, and the specification relies on them.

- The tracker counts an acquire's release (end of cycle 1) before the arbiter can grant the acquire (cycle 2 at the earliest). Only then does the unreleased count stay at or below the ungranted count, so that the limit of seven bounds both. Our first message model delivered the release report with any delay and overflowed the unreleased count: a plain load and an acquire were allocated, the acquire was granted before its release was counted, and a second acquire raised the count past the limit.
- Allocations and both vectors reach a bank in one order, through the same number of registers. The counterexample below shows a load that waits for good when a vector overtakes its allocation.
- The miss leaves no earlier than the cycle in which the bank writes the entry. The counterexample below shows a fill reaching a free entry otherwise.
- The arbiter compares the ahead count with the acquire grants of the three previous cycles and grants when it is at most that number, not equal to it. The unreflected grants can include acquires younger than a plain head. Grants of the current cycle are never counted, so an acquire and a younger load of its wave never share a cycle. Counting only two of the three cycles keeps the order but holds a load back for a cycle after its acquire has returned (variant ``pipeline_two_cycle`` below).
- The allocation stage takes both snapshots from the counts' next value. That value includes the release that the tracker registers and the grant vector that the arbiter loads at the same edge, one edge after the grant register. The acquire limit is tested on the current count.
- A pick clears its dependency column even when the queue has no room and the entry is not released. Order and deadlock freedom hold with it in the shallow run, because the picked entry stays ready and older than every entry that waited for it.
- One bit per wave is enough in both vectors. The pipeline model reports an error if two acquires of one wave are released, granted or popped in one cycle, and none is found.
- The epoch failure of the design (4-bit epochs, seven ungranted acquires, a load passed by nine) is the same as that of 2-bit epochs with one ungranted acquire and a load passed by three. The epoch counterexample uses the smaller form. The ahead count passes at the shipped sizes, which include every behavior of the smaller ones.

Counterexamples
~~~~~~~~~~~~~~~

Each variant is a constant of the model. ``make model`` runs every variant on one thread, so that it finds the same first error each time, and fails if a variant passes.

.. list-table::
   :header-rows: 1

   * - variant
     - constant
     - error
     - test
   * - ``messages_miss_early``
     - ``MISS_AFTER_WRITE`` false
     - fill to an entry that is not waiting
     - ``+test=backpressure``
   * - ``messages_unaligned``
     - ``ALIGNED_BROADCAST`` false
     - deadlock
     - ``+test=acquire_order``
   * - ``pipeline_epoch``
     - ``EPOCH_ORDER`` true, ``ACQUIRE_LIMIT`` 1, one wave, two loads
     - return held back after every older acquire returned
     - ``+test=acquire_order``
   * - ``pipeline_dr1``
     - ``DR1_FIX`` false
     - deadlock
     - ``+test=same_line``
   * - ``pipeline_dr2``
     - ``DR2_FIX`` false
     - wait count not covered by the releases in flight
     - ``+test=acquire_order``
   * - ``pipeline_two_cycle``
     - ``CORRECTION_CYCLES`` 2
     - return held back after every older acquire returned
     - ``+test=uncontended``

**Miss before the write.** A plain load is allocated. L2 takes its miss while the allocation is still on its way to the bank and fills it at once, so the fill finds a free entry. The test runs L2 with ``miss_ready`` high and answers each miss in the cycle after it is taken, from the first load after reset, and checks that the ``STATUS`` fill error stays clear and every load returns.

**Vector ahead of the allocation.** Acquire A and then plain load P of one wave and line are allocated, and P's wait count is 1. A is filled and released, and its release reaches the bank before P's allocation, where it finds nothing to decrement. P is written with a wait of 1 that nothing will clear, and it never returns. The test allocates an acquire and a younger load of its wave back to back and sweeps the acquire's fill delay so that its release meets the younger load's allocation at every offset. The younger load must return, after the acquire.

**Epoch wrap.** Plain load P of wave 0 is allocated in bank 0 in cycle 0, and its fill is held back. Acquires of wave 0 in bank 1 are allocated in cycles 1, 9 and 17, each after the previous one is granted, and each is filled, picked, granted (cycles 7, 15, 23) and returned. P is filled in cycle 21 and reaches its queue head in cycle 24. Its epoch is 0 and the granted count is 3, so the distance reads as 1 modulo 4 and P is held back with no older acquire left. The test holds an old plain load's fill while at least nine younger acquires of its wave return (seventeen also covers a second wrap), then fills it. It must return within the uncontended latency.

**DR-1 without the fix.** Plain load P (wave 0, line 0) is allocated in cycle 0 and written into entry 0 at the end of cycle 2. Q of the same wave and line is allocated in cycle 2. P is filled in cycle 3 and picked in cycle 4, and Q is written at the end of cycle 4 with its bit on entry 0 set, because the set wins over the column clear. Q is filled in cycle 5, and P returns. Nothing clears column 0 again, so once the L1 stops, Q never returns. The test writes a same-line load in its predecessor's pick cycle, for every offset of that write, then stops traffic and checks that the load returns, then reuses the freed entry with a same-line load.

**DR-2 without the fix.** Plain load P (wave 0, line 0) is allocated in cycle 0 with a wait of 0, and acquire Y (wave 0, line 1) in cycle 1 in the other bank. Y is filled in cycle 4 and picked in cycle 5. Its release reaches the wait counts at the end of cycle 8 and turns P's count from 0 to 7, although P has no older acquire. The test fills an older plain load after a younger acquire's release, in another bank, and checks that it returns within the uncontended latency of its fill.

**Two-cycle correction.** Two plain loads of wave 0 are allocated in bank 0 and return, acquire A of wave 0 is allocated in bank 1, and plain load P of wave 0 follows in bank 0 with an ahead count of 1. A is granted in cycle *g* and returns. P reaches the head of bank 0's queue at edge *g* + 2, and its report shows A's grant only from cycle *g* + 4. In cycle *g* + 3 a two-cycle correction finds no grant of wave 0 in cycles *g* + 1 and *g* + 2, so P is held back although A has returned, and it is granted a cycle late. Counting fewer grants can only delay a load, so the order is never broken and no load overtakes an acquire. The test measures the uncontended gap from an acquire's return to a younger load's return (``FIGURE acquire_return_gap_max``), which a two-cycle correction would raise by one.

Runs
~~~~

We ran ``make -f model/model.mk model`` from the repository root with rumur v2025.02.02-1, which took 12 minutes with generation and compilation. The shipped models use two threads and the variants one. Times are the verifier's own.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``rob_messages``
     - 4,246,464
     - 19,958,384
     - 114 s
     - no error
   * - ``rob_pipeline``
     - 2,098,600
     - 11,736,168
     - 153 s
     - no error
   * - ``rob_pipeline_shallow``
     - 1,583,708
     - 8,976,098
     - 114 s
     - no error
   * - ``messages_miss_early``
     - 27
     - 55
     - 0 s
     - fill to an entry that is not waiting
   * - ``messages_unaligned``
     - 635,753
     - 1,940,726
     - 21 s
     - deadlock
   * - ``pipeline_epoch``
     - 51,346
     - 189,969
     - 3 s
     - return held back after every older acquire returned
   * - ``pipeline_dr1``
     - 495,405
     - 1,519,387
     - 37 s
     - deadlock
   * - ``pipeline_dr2``
     - 60,862
     - 112,258
     - 3 s
     - wait count not covered by the releases in flight
   * - ``pipeline_two_cycle``
     - 1,218,970
     - 5,971,445
     - 151 s
     - return held back after every older acquire returned

The three-cycle grant lag and the pick that clears its column without a release raised the pipeline model from 1,155,356 to 2,098,600 states. At first this took 318 s, over the five-minute limit. Two changes brought it back without removing any behavior:

- The cycle rule with a load is enabled only for offers that the allocation stage takes. A refused offer is withdrawn, so its cycle is the same as a cycle without an offer. The state count is unchanged, and the rules fired fell from 32,468,220 to 11,736,168.
- The wait-count latency check is an invariant, evaluated once per state instead of in every cycle rule. It now fails in the state where the count wraps, which is why ``pipeline_dr2`` stores fewer states than before.

No size was cut. The pipeline model is the longest run, at about two and a half minutes. A first run with the cover properties found that the three-entry queue never lacks room at these sizes, which led to the shallow run.
