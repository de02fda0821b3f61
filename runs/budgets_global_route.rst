Bank budgets at global route
============================

Release 1.0 left the top using more than its share of the bank budgets on four classes (closure run, ``make flat-interfaces``). We read the causes on the top at global route and judged each fix there with ``make flat-interfaces-stage``, which times both levels flat on the stage's wire estimates, in the ``func`` mode at SS and FF, for every class at each of the eight instances. Both runs below start from one synthesis and floorplan of the top, on bank views written from the bank at its global route (the release 1.0 bank flow, restarted ``make signoff`` of 9f74d19), with the bank's release 1.1 constraints for the bank-alone side. The fixed run is variant ``fix1``, flow of commit b827663 with the budget view of that commit. Neither run was routed, and the bank has not been closed against the new constraints in them.

Causes
------

The top's part of each path, read from the paths at global route and at the clock tree on the release 1.0 flow:

- ``bank_fill``: the issue registers sat at x = 431 um, near the east skid buffers, against a band centre of 263 um. The channel select for ``u_bank0`` crossed 235 um in three buffers, fanned out to 261 multiplexers through two ``BUFx5`` at 130 and 145 ps of edge (299 ps), and the multiplexer drove the band wire with a 202 ps edge, 254 ps at the bank pin. The top's part came to about 770 ps against 650.
- ``bank_allocation``: the allocation stage's mean lay at x = 185 um, pulled west to its port buffer, so ``u_bank3`` was 320 um away. Three ``BUFx5`` repeaters ended in a 404 ps edge at the pin.
- ``queue_report`` and ``release_report``: the return arbiter (x = 229 um) and the acquire tracker (x = 198 um) sat west of centre, so the east column's outputs crossed about 170 um more band, from bank outputs loaded with up to 13 fF.
- Behind all four: the bank's timing view times each input against the bank's own path behind it, so the flow saw ``u_bank0``'s fill path with 188 ps of slack and never worked on it, while the budget was overrun by 118 ps.
- ``error_report`` in hold: the top's error status registers next to the bank are clocked after the bank flops' mean, so the top needs more hold than the zero minimum output delay gave it.

Fixes
-----

- The allocation stage, the acquire tracker, the return arbiter and the fill issue registers are held to a 48 um wide region at the band's centre (7,654 cells, 1,161 um\ :sup:`2`, 33% of the box, ``flow/rob_top/regions.tcl``).
- The bank's constraints drive every data input with ``BUFx4_ASAP7_75t_R`` through 20 fF (82 ps rising and 63 ps falling at SS), and its views carry that edge as ``max_transition`` 80 ps on each data input and the 10 fF output load as ``max_capacitance``, so the top's repair buffers the band wire and the bank outputs to them at every stage (the placement repair added 2,663 buffers on 2,264 nets for them).
- The top's flow closes setup on a budget view of the bank (``rob_bank_ss_budget.lib``), whose arcs are the bank's port budgets counted from the bank flops' mean clock arrival, in place of the bank's own paths.
- Every bank output holds its value at least 40 ps past the mean clock arrival (``set_output_delay -min -40``). The bank alone keeps 14.8 ps or more of hold at every output class with it.

Results
-------

Worst margin of each bank class over the eight instances, with the instance, in ps. A negative margin is what the top needs beyond its budget.

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, release 1.0 flow
     - setup at SS, fixed
     - hold at FF, release 1.0 flow
     - hold at FF, fixed
   * - ``bank_allocation``
     - -133.5 (u_bank3)
     - 46.0 (u_bank0)
     - 31.3 (u_bank4)
     - 30.1 (u_bank6)
   * - ``bank_fill``
     - -162.4 (u_bank4)
     - 48.9 (u_bank0)
     - 37.0 (u_bank7)
     - 42.9 (u_bank3)
   * - ``bank_control``
     - 286.2 (u_bank7)
     - 101.3 (u_bank3)
     - 49.8 (u_bank1)
     - 55.1 (u_bank1)
   * - ``queue_pop``
     - 48.5 (u_bank7)
     - 46.6 (u_bank3)
     - 67.7 (u_bank5)
     - 46.5 (u_bank5)
   * - ``release_vector``
     - 63.2 (u_bank3)
     - 57.3 (u_bank3)
     - 47.2 (u_bank5)
     - 32.7 (u_bank5)
   * - ``grant_vector``
     - 230.4 (u_bank7)
     - 85.0 (u_bank3)
     - 83.7 (u_bank5)
     - 51.8 (u_bank5)
   * - ``bank_scan_in``
     - 502.6 (u_bank4)
     - 505.2 (u_bank4)
     - 8.2 (u_bank4)
     - 3.3 (u_bank0)
   * - ``release_report``
     - -29.2 (u_bank3)
     - 32.3 (u_bank7)
     - 80.0 (u_bank5)
     - 79.0 (u_bank5)
   * - ``free_report``
     - 258.7 (u_bank7)
     - 187.5 (u_bank3)
     - 51.7 (u_bank1)
     - 63.6 (u_bank5)
   * - ``queue_report``
     - -62.8 (u_bank7)
     - 11.0 (u_bank3)
     - 39.3 (u_bank5)
     - 39.7 (u_bank5)
   * - ``return_head``
     - 232.1 (u_bank3)
     - 209.2 (u_bank3)
     - 43.9 (u_bank5)
     - 41.4 (u_bank5)
   * - ``error_report``
     - 374.1 (u_bank3)
     - 314.2 (u_bank3)
     - 5.4 (u_bank5)
     - 7.6 (u_bank1)
   * - ``bank_scan_out``
     - 629.8 (u_bank4)
     - 630.3 (u_bank4)
     - 87.1 (u_bank2)
     - 86.8 (u_bank1)

On those early bank views every class has a margin of at least 0 at every instance at global route, in setup at SS and in hold at FF, and every flat slack is positive (worst flat setup 11.6 ps on ``return_out``, worst flat hold 1.5 ps on ``allocation_in``). The top's own timing on the budget view reads -29.0 ps at global route (TNS -411.9 ps), because that view does not count the modelled driver's delay that the bank alone is timed with, so it is stricter than the flat margins. The top has 46,959 cells at global route against 40,313 before.

Top on the release 1.1 bank
---------------------------

The bank was then laid out against the release 1.1 constraints (the bank flow of commit b827663 with the hold margin of 20 ps that commit 42edadc records, before that commit's ECO repairs), and the top was synthesized and taken to global route again on that bank's final views with the top flow of commit 42edadc, 12 threads. ``make flat-interfaces-stage`` on it, with that bank's final netlist and parasitics for the bank side:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``bank_allocation``
     - -15.1 (u_bank3)
     - 26.0 (u_bank4)
   * - ``bank_fill``
     - -5.1 (u_bank0)
     - 34.9 (u_bank3)
   * - ``bank_control``
     - 127.3 (u_bank7)
     - 41.8 (u_bank1)
   * - ``queue_pop``
     - 85.1 (u_bank3)
     - 52.4 (u_bank5)
   * - ``release_vector``
     - 78.5 (u_bank3)
     - 28.5 (u_bank5)
   * - ``grant_vector``
     - 104.4 (u_bank3)
     - 42.5 (u_bank5)
   * - ``bank_scan_in``
     - 503.2 (u_bank2)
     - 27.1 (u_bank4)
   * - ``release_report``
     - 29.2 (u_bank3)
     - 97.5 (u_bank5)
   * - ``free_report``
     - 219.1 (u_bank7)
     - 77.4 (u_bank5)
   * - ``queue_report``
     - -36.5 (u_bank3)
     - 47.7 (u_bank5)
   * - ``return_head``
     - 186.5 (u_bank3)
     - 47.5 (u_bank5)
   * - ``error_report``
     - 339.9 (u_bank3)
     - 13.8 (u_bank5)
   * - ``bank_scan_out``
     - 658.7 (u_bank0)
     - 67.8 (u_bank0)

Three classes stay below 0 at their worst instance: ``queue_report`` at -36.5 ps and ``bank_allocation`` at -15.1 ps, both at ``u_bank3`` at the east end, and ``bank_fill`` at -5.1 ps at ``u_bank0`` at the west end. They are 26 to 157 ps better than on the release 1.0 flow, but worse than on the early bank views, on which the bank's mean clock arrival and paths were those of its global route. The top's flow read -69.6 ps (TNS -1,445 ps) on the budget view after its global route repair, so it stopped short of the budgets on those paths. ``queue_report`` is the arbiter's credit update, about 520 ps of logic after some 230 ps of band from the east column. Every flat slack stays positive and every hold margin is at least 13.8 ps. The top has 46,995 cells at global route.

This is the first of the attempts on the three classes. It was not routed.

Budgets derived again
---------------------

The second attempt on the three classes reads them as a split of the period rather than as a fault of the top. On the run above the top needed 665 ps on the allocation inputs (``u_bank3``), 655 ps on the fill inputs (``u_bank0``) and 836 ps after the pin on the queue reports (``u_bank3``), while the bank alone used at most 268 ps of its 491 ps on any registered input and 251 ps of its 341 ps on any output. The budgets were derived again from those figures (Digenite-ROB budgets, section Bank ports): 700 ps on the registered inputs and 860 ps on the outputs, with ``queue_pop``, the minimum delays, the edge and the load unchanged.

The trial (variant ``b2``) took the top from synthesis to global route on the signed-off release 1.1 bank (bank flow of commit fb49a3d), with that layout's slow and budget views written again against the new constraints, at 3 threads. It is a trial of the split, not a faithful run, because the bank has not been laid out against the new constraints in it. ``make flat-interfaces-stage`` on it, with the same bank's final netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``bank_allocation``
     - 53.2 (u_bank7)
     - 23.9 (u_bank4)
   * - ``bank_fill``
     - 55.1 (u_bank4)
     - 38.5 (u_bank3)
   * - ``bank_control``
     - 142.4 (u_bank3)
     - 42.9 (u_bank1)
   * - ``queue_pop``
     - 76.4 (u_bank0)
     - 58.9 (u_bank5)
   * - ``release_vector``
     - 77.9 (u_bank3)
     - 30.0 (u_bank5)
   * - ``grant_vector``
     - 107.9 (u_bank3)
     - 39.9 (u_bank5)
   * - ``bank_scan_in``
     - 552.6 (u_bank4)
     - 21.5 (u_bank4)
   * - ``release_report``
     - 48.5 (u_bank3)
     - 99.2 (u_bank5)
   * - ``free_report``
     - 295.3 (u_bank3)
     - 77.2 (u_bank5)
   * - ``queue_report``
     - 22.4 (u_bank7)
     - 43.5 (u_bank5)
   * - ``return_head``
     - 270.4 (u_bank3)
     - 48.6 (u_bank5)
   * - ``error_report``
     - 426.4 (u_bank3)
     - 9.8 (u_bank6)
   * - ``bank_scan_out``
     - 719.9 (u_bank4)
     - 68.0 (u_bank0)

Every class has a margin of at least 0 at every instance, setup at SS and hold at FF. The thinnest are ``queue_report`` setup (+22.4 ps at ``u_bank7``) and ``error_report`` hold (+9.8 ps at FF at ``u_bank6``, and +3.8 ps at SS at ``u_bank1``). The top's flow closed the budget view to 0.000 ps after its global-route repair, against -17.8 ps after the tree (-36.5 ps on the old budgets). Flat setup is at least +3.0 ps (``miss_ready``) and flat hold at least +10.4 ps at FF. The top has 47,069 cells at global route.

The same flow on the bank laid out against the new budgets (bank flow of commit c700740, 12 threads) read ``queue_report`` at -27.7 ps at ``u_bank3`` at global route, every other class at least 0. The path runs from ``u_bank3/u_queue.queue_wave0[1]`` through about 200 ps of band and then 17 LVT cells of the arbiter's credit logic (615 ps) to ``u_return_arbiter/last_granted[4]``, and the top's repair stopped at -47.2 ps on the budget view. The class thus moves by about 50 ps between two placements of one flow.

SLVT in the top's repairs
-------------------------

The third attempt gives the top's timing repairs SLVT cells, which the requirements allow up to 32% of a level's cells. Synthesis still maps to LVT and RVT only (``*_ASAP7_75t_SL`` is left out for synthesis in ``flow/top.mk``), so only the repairs place SLVT, where a path needs it. The run (variant ``slvt``, then moved to ``base``) took the top from synthesis to global route on the bank above at 3 threads, with the flow of commit c700740, the synthesis rule of ``flow/top.mk`` as it now stands, and ``ASAP7_USE_VT`` given on the make command line as ``flow/rob_top/config.mk`` now sets it. After the tree the budget view read +1.3 ps (-15.6 ps on LVT and RVT), and after the global route's repair +0.011 ps (-47.2 ps), with 363 SLVT cells of 46,392 (0.8%). ``make flat-interfaces-stage`` with the bank's final netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``bank_allocation``
     - 51.8 (u_bank3)
     - 21.5 (u_bank5)
   * - ``bank_fill``
     - 39.2 (u_bank6)
     - 33.0 (u_bank3)
   * - ``bank_control``
     - 198.7 (u_bank7)
     - 68.9 (u_bank1)
   * - ``queue_pop``
     - 98.7 (u_bank7)
     - 47.9 (u_bank1)
   * - ``release_vector``
     - 162.9 (u_bank3)
     - 17.4 (u_bank5)
   * - ``grant_vector``
     - 236.0 (u_bank3)
     - 23.4 (u_bank5)
   * - ``bank_scan_in``
     - 537.4 (u_bank3)
     - 34.0 (u_bank4)
   * - ``release_report``
     - 39.3 (u_bank3)
     - 97.7 (u_bank5)
   * - ``free_report``
     - 317.5 (u_bank7)
     - 75.8 (u_bank1)
   * - ``queue_report``
     - 29.0 (u_bank0)
     - 39.8 (u_bank5)
   * - ``return_head``
     - 334.8 (u_bank3)
     - 41.7 (u_bank5)
   * - ``error_report``
     - 497.6 (u_bank3)
     - 0.7 (u_bank6)
   * - ``bank_scan_out``
     - 737.6 (u_bank1)
     - 72.7 (u_bank1)

Every class has a margin of at least 0 at every instance, setup at SS and hold at FF. The thinnest is ``error_report`` hold at ``u_bank6`` (+0.7 ps at FF, and -3.1 ps at SS, where the class is not judged), which the ECO rounds' hold repair on extracted wires (12 ps margin) works on. Flat setup is at least +10.9 ps (``return_out``) and flat hold at least +1.8 ps at FF (``fill_in``). This layout was taken on to detailed routing.

Not checked
-----------

- Neither run was detail routed or extracted, and the bank views came from the bank at global route. The margins must be confirmed on the final layouts of both levels, in both modes (``make flat-interfaces``).
- The ``shift`` mode was not run at this stage.
