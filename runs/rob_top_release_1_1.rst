Release 1.1 top layout
======================

The top was laid out with the release 1.1 flow (SLVT in the repairs, commit a6465a6) on the views of the bank laid out against the budgets derived again (bank flow of commit c700740). Synthesis to global route ran as variant ``slvt`` at 3 threads (bank budgets at global route run record, section SLVT in the top's repairs), and the stages from detailed routing on ran at 12 threads as the ``base`` variant.

Route and ECO rounds
--------------------

Setup is read on the bank's budget view, which is stricter than the budgets by the modelled driver's delay, hold on the bank's fast view, both as the flow's sessions read them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - what the stage did
   * - global route, after repair
     - +0.011
     - 0
     - +9.8
     - 46,392 cells, 363 SLVT
   * - detailed route, extracted
     - -46.29
     - -170.52
     - +1.58
     - 44 minutes, 0 violations
   * - first ECO round, repaired, on estimates
     - +45.08
     - 0
     - +12.00
     - 130 resized, 58 buffers, 17 bank outputs buffered at their pins, 399 hold buffers; 721 cells and 2,664 nets to route again
   * - first ECO round routed, extracted
     - -31.02
     - -148.24
     - +9.72
     - three route sessions, the first two stopped on DRT-1231 at scan enable pins (``u_fill0_buffer/out_data[27]``, ``u_alloc_stage/u_centre_buffer/spare_data[18]``), about 40 minutes
   * - second ECO round, repaired, on estimates
     - +45.06
     - 0
     - +12.01
     - 96 resized, 16 buffers, 36 hold buffers; 596 nets to route again

The first round's repairs gained 91 ps on estimates and kept 15 ps of it once routed and extracted. Where the other 76 ps went has not yet been read from the paths.
