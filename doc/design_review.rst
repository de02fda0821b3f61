Digenite-ROB design review
==========================

The plan was reviewed before any design work by readers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it, recomputed its budgets, and reported only faults that they could show with a failing case. Each finding was then fixed in the plan, which is now the specification. A second reading of the fixed plan found R2-1 and R2-2, and their fixes changed the acquire ordering and the core-ready flag.

Each row gives the run that covers it and its result. Figures of the top come from its routed layout on the routed bank's views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A same-line load is allocated in the cycle in which its predecessor in entry 5 is picked, so the dependency bit on entry 5 is set on the edge that clears column 5. If the set wins, the load waits for a later occupant of entry 5, two reused entries can wait on each other, and entry 5 can be picked twice.
     - serious
     - The set leaves out the entry picked in that cycle, every pick clears its column, the clear wins, and allocating entry j clears column j. The release clears valid.
     - ``+test=same_line`` passes. The pipeline model passes, and its ``pipeline_dr1`` variant shows the deadlock.
   * - DR-2
     - A plain load of wave 0 with a wait count of zero is followed by an acquire in another bank whose fill lands first. The acquire's release decrements every wave-0 count, the load's count wraps to 7, and it never returns.
     - serious
     - Only counts that are not zero are decremented, and the tracker decrements its count on the edge that loads the vector.
     - ``+test=acquire_order`` passes. The ``pipeline_dr2`` variant shows the uncovered wait count.
   * - DR-3
     - A registered ``miss_ready`` reaches the miss buffer a cycle late, so L2 takes one miss twice, or misses leave only every other cycle (0.5 sectors a cycle).
     - serious
     - ``miss_ready`` pops the miss buffer in its own cycle, with about 490 ps left after its 650 ps budget.
     - ``+test=backpressure`` passes with no tag issued twice, and ``+test=workload`` gives 1000 sectors per 1000 cycles.
   * - DR-4
     - With an acquire reported at its grant, an acquire that loses the ports for three cycles makes its younger loads ready only six cycles after its release, and never while credits are out, against the limit of five.
     - serious
     - The release is reported at the pick, so younger loads are ready in cycle 4 in every bank. Port order is kept at the arbiter, first by epochs and now by the ahead count (R2-1).
     - ``+test=contention`` passes with a contended acquire-to-younger release gap of 4 cycles. The pipeline model finds no deadlock.
   * - DR-5
     - A core reset alone clears the return credits. The register file, not reset and empty, never returns a credit, and both ports stop for good.
     - serious
     - A core reset loads each credit count with ``RET_CREDITS``, and the integration notes require the register file's return side to be reset with the core or drained.
     - ``+test=core_reset`` (idle and in mid-traffic, then returns in the first cycles after) passes.
   * - DR-6
     - An APB write to a core-domain register is in flight when a 10 ns core reset pulse arrives. The APB side completes it with ``apb_pslverr``, but the core side leaves reset with the request still high and performs the write.
     - moderate
     - A core-ready flag cleared by the core reset gates new requests, a request that a reset meets is withdrawn and its acknowledge awaited, and the core side ignores a request still high when its reset ends. R2-2 reworks the flag.
     - ``+test=apb`` (write and read during a short core reset pulse) passes.
   * - DR-7
     - ``alloc_ready`` is a flop with a synchronous reset. When ``core_rst_n`` falls mid-cycle the ready stays high to the next edge, and the L1 hands over a load that the skid buffer drops as it resets. ``fillN_ready`` and ``miss_valid`` behave alike.
     - moderate
     - Every port ready and valid is gated by the reset synchronizer's output, which asserts asynchronously. The path is bounded by ``set_max_delay`` with a written reason.
     - ``+test=core_reset`` passes. In the mutant run's delay-free reading of the RTL the fill readies stay high after the reset asserts, which stands as pending. The gated paths are timed in the top's whole signoff run (eighth run, second ECO round), whose slack group passes.
   * - DR-8
     - Arbitration, the distributed mux and the first register in one cycle need about 1,240 ps at the west end against 1,141 ps, and the west half of the centre would carry about 2,050 wires.
     - serious
     - The arbiter decides one cycle ahead from registered occupancy and registers the grant. The next cycle pops, muxes and registers at the west end in about 700 ps.
     - The routed top (closure run) meets setup at SS by +29.9 ps in signoff, on a path from a bank output into the return arbiter, and by +35.8 ps in flat timing across both levels. ``+test=uncontended`` gives 6 cycles, spread 0.
   * - DR-9
     - The band's worst cut carries about 1,450 horizontal wires. A band of 55 to 60 um gives 1,394 to 1,521 usable tracks on M4 and M6, 95% to 104% full before local wiring.
     - serious
     - The band starts at about 70 um (70.2 um in the first placed top) and is then set from the global-route congestion map, which gave 77.22 um.
     - The first pass's congestion map (in its run record) showed the overflow west of the centre of the 70.2 um band, which then went to 77.22 um. The closure run's global route of the top ends with no overflow on any layer.
   * - DR-10
     - One tap per column drives both banks and the column's top registers. The top registers are clocked about 120 ps after the tap and the bank flops about 285 ps after it, 165 ps of skew against 100, and some 3,200 top-to-bank inputs miss hold at FF by about 100 ps.
     - serious
     - A delay branch below each tap brings the top registers to the bank flops, with budgets by sink (bank clock pins 265 ps, flops and top registers 515 ps, SRAM clock pins 470 ps).
     - ``make clock-tree`` on the top's final views (closure run) gives 449.8 to 513.8 ps at SS over all 50,721 flop and SRAM clock pins (skew 64.0 ps) and 57.8 ps of skew at FF. Flat hold at FF is +8.7 ps.
   * - DR-11
     - About 130 mW over about 0.105 mm\ :sup:`2` scales the published ASAP7 drop to about 2.1% with one source point for each tap at 50 um, against the top's 2%.
     - moderate
     - The power estimate is stated, and each M9 tap is modelled as the straps under a tap at least 16 um wide at a pitch of at most 45 um.
     - signoff's ``ir`` with those sources passes at both levels: 0.84% in the bank, 1.64% on VDD and 1.68% on VSS at the top (closure run).
   * - DR-12
     - The west edge needs about 790 pins plus scan within the band's height. M4 alone at two-track spacing has 572 to 625 slots, so pin placement fails.
     - moderate
     - West pins go on M4 and M6, about 1,000 to 1,100 slots for a 55 to 60 um band and 1,200 in the flow's band.
     - The floorplan check passes 11 of 11 on the first placed top, with 808 west and 590 east pins on M4 and M6.
   * - R2-1
     - An old plain load with a late fill is passed by nine younger acquires of its wave, never more than seven of them ungranted at once. Its epoch less the granted count is then -9, read as 7 modulo 16, so the load is never granted and its bank hangs once nine or more have been granted.
     - serious
     - The epoch is replaced by a 3-bit ahead count per load, the older acquires of its wave not yet granted. A broadcast grant vector decrements it in the entries, the read stage and the output queue, and a head is granted only when the count, corrected for grants not yet in the registered report, is zero.
     - ``+test=acquire_order`` (a load passed by twelve acquires) passes. The pipeline model passes, and its ``pipeline_epoch`` variant shows the wrap.
   * - R2-2
     - The core-ready flag, cleared asynchronously by a core reset, feeds running APB logic. The state flop and the request flop can sample it differently in one cycle, which leaves a request high that nothing withdraws and hangs the APB port.
     - serious
     - The APB side reads the flag only through two ``apb_clk`` synchronizer flops, and the core-side access logic is held in reset until the APB side has seen the reset and lowered its request.
     - ``+test=apb`` passes, and so does signoff's ``crossings`` group in the top's whole runs.
   * - R3-1
     - Review of the later changes (release loop, three-cycle grant correction, east reset copy, 29 entries). The banks reached reset through two registers after the top's synchronizer, so a core reset pulse shorter than a cycle put the top in reset at two edges and the banks at the two edges after. The top then left reset on bank reports loaded before the reset: a queued head could be granted and returned as a stale sector, or a bank's acquire release met a tracker count already cleared, which wrapped the wave's unreleased count to 7 and hung the wave. Behind a column register cleared with the synchronizer, the bank's own clocked reset register still put a bank in reset an edge too late whenever the clear reached it after the first edge, which any delay on that path allows for some pulse phase.
     - serious
     - The per-bank reset register is cleared asynchronously with the synchronizer output, and the bank uses its ``rst_n`` pin without an input register. Every path from ``core_rst_n`` through the asynchronous clears into every bank register is bounded to one period, so each bank is in reset at the second edge at which the synchronizer output is low, at which the top's logic is in reset as well. The bank leaves reset two cycles after the top, so no bank report from before the reset survives it.
     - ``+test=reset_pulse`` (twelve sub-cycle pulses lined up with queued heads and an acquire picked from two cycles before to two cycles after the pulse). ``make reset-delay`` (Icarus) delays each bank's ``rst_n`` by 0, 350 and 600 ps and applies 50 ps pulses at seven phases across the cycle, 112 trials for each delay, and checks at each bank's delayed pin that its reports are cleared at every edge at which the pin is low. It passes on the fixed design. On the bank whose logic is reset only from its reset register (``make reset-delay-bad``) 12 of 112 trials at 350 ps and 16 at 600 ps lose the wave's later load, and the pin check fails at every delay.
   * - R3-2
     - The east reset copy's first stage can settle a cycle later than the west copy's, so the fill ports and ``miss_valid`` can open two edges after ``alloc_ready``, where the interface said one.
     - minor
     - The interface, specification and integration notes now say up to two edges. Nothing is lost, only delayed.
     - Reading of the RTL. No run.
   * - R4-1
     - Review of the bank budgets derived again for release 1.1 (700 ps on registered inputs, 860 ps on outputs). The budget view that the top's flow closes on gives each output at the mean clock arrival plus the bank's share, while the bank's own constraints count from the reference register's late arrival, 18.2 ps after the mean at SS. A bank that closed an output at zero slack would then deliver it up to about 27 ps after what the top's flow is told, and the top would read that much less in flat timing.
     - serious
     - The budget view keeps the bank's own arc wherever it is later than the budget, on outputs and on input setup (``flow/common/write_views.tcl``).
     - The views run reports how many pins keep their own arcs. Flat timing by interface on the final layouts of both levels.
   * - R4-2
     - The constraints said that the output minimum of -40 ps holds each output 40 ps past the mean clock arrival. OpenSTA counts it from the reference register's early arrival, 18.2 ps before the mean at SS and 10.4 ps at FF, so the outputs are held only about 22 ps (SS) and 30 ps (FF) past the mean.
     - minor
     - The constraints and the budgets document say what is held. The flat hold margins are counted in the same frame and stay positive.
     - Flat timing by interface at FF on the final layouts.

The same review worked the release loop (a picked entry's column cleared without room), the three-cycle grant correction and the 29-entry tags through concrete cases and found no fault.

The review of the release 1.1 budgets worked every class of bank port in both modes, setup at SS and hold at FF, at the nearest and the farthest instance, against the fixed latencies and the clock plan, and found no other fault.

Faults of the flow
------------------

These faults lay in the flow, not in the plan. They are listed here because each was found by sign-off checks of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The bank's flow takes RVT as its primary threshold flavour and places ``TAPCELL_ASAP7_75t_R``. The top's flow took LVT first and placed ``TAPCELL_ASAP7_75t_L``. signoff's well item takes as taps the tap masters that a level's own database places. The top's database placed no ``TAPCELL_ASAP7_75t_R``, so the banks' taps were not counted, and 1,976 n-wells inside the banks were reported with no tap (eighth run).
     - serious
     - The top places the bank's tap master (``TAP_CELL_NAME`` in the top's flow configuration). The primary threshold flavour and synthesis are unchanged, and both tap cells have the same footprint.
     - The closure run (``make signoff`` at commit 7ef7db5): signoff's ``lvs`` group passes at the top, ``wells`` included, and the top gives SIGNOFF PASS. The project's own well tap check, which stood in while the item failed, was then removed.
   * - F-2
     - The flow places ``core_clk`` as a 0.128 x 0.064 um M6 pin. Its vertical edges are 0.064 um long, an even multiple of M6's 0.032 um minimum width, which the deck's M6.W.3 forbids. signoff's sampled DRC did not draw the window at the pin in the closure run, and a second draw (``--seed 3``) found it.
     - serious
     - A scripted stage after the second ECO round cuts the routed pin to the one M6 track inside it, on which the router's via lands, and stops if any metal of the net at the pin would leave it (``make top-clock-pin``).
     - On the cut pin, signoff's DRC passes with the default draw and with seeds 2 to 6, and the top's whole run and release run give SIGNOFF PASS with unchanged figures (the clock pin run record).

Found sound
-----------

The review also worked the following cases through the plan, on paper, and found no fault:

- Same-line order holds through one bank's in-order output queue.
- A fill cannot reach an entry before its allocation.
- An entry is reused only after its SRAM read.
- Three output queue entries sustain one release a cycle.
- There is no deadlock, since every wait points at an older, allocated entry.
- The SRAM's 218 ps read fits cycle 1, and the release loop (about 760 ps) and the acquire broadcast fit the slow corner.
- Clock insertion of about 515 ps stays under 595 ps.
- The bank fills about 54% of 124 by 62 um before scan. At 29 entries the synthesis fills 54.4% of the core of the 122.04 by 61.02 um outline.
- The bank's pins fit its north edge on M5. The review counted about 730 against about 1,290 slots, and with the grant vector and ahead counts there are now 791 against 1,271 on the 122.04 um edge.
- Bank IR drop is about 0.2%, cell counts are within the limits, and no path needs SLVT.
