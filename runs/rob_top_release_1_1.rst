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
   * - second ECO round routed, final report
     - -4.38
     - -13.08
     - -
     - one route session; 47,050 cells, 559 of them SLVT (1.2%, ``scripts/slvt_share.tcl`` on the final database)

The first round's repairs gained 91 ps on estimates and kept 15 ps of it once routed and extracted. Where the other 76 ps went has not yet been read from the paths.

Flat timing by interface
------------------------

``make flat-interfaces`` on the final layouts of both levels, with signoff's extracted parasitics (the bank's whole signoff run, and the top's ``signoff run --only parasitics``), in the ``func`` mode. Worst margin of each bank class over the eight instances, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
   * - ``bank_allocation``
     - 62.0 (u_bank3)
     - 16.5 (u_bank4)
   * - ``bank_fill``
     - 83.5 (u_bank6)
     - 28.2 (u_bank3)
   * - ``bank_control``
     - 214.6 (u_bank7)
     - 68.8 (u_bank5)
   * - ``queue_pop``
     - 90.2 (u_bank0)
     - 51.6 (u_bank1)
   * - ``release_vector``
     - 134.5 (u_bank3)
     - 16.3 (u_bank5)
   * - ``grant_vector``
     - 214.5 (u_bank3)
     - 21.6 (u_bank5)
   * - ``bank_scan_in``
     - 542.3 (u_bank2)
     - 26.9 (u_bank4)
   * - ``release_report``
     - 111.9 (u_bank3)
     - 104.3 (u_bank5)
   * - ``free_report``
     - 310.4 (u_bank3)
     - 79.1 (u_bank1)
   * - ``queue_report``
     - 15.8 (u_bank0)
     - 43.4 (u_bank5)
   * - ``return_head``
     - 323.6 (u_bank3)
     - 53.9 (u_bank5)
   * - ``error_report``
     - 495.8 (u_bank3)
     - 9.6 (u_bank6)
   * - ``bank_scan_out``
     - 737.9 (u_bank5)
     - 71.1 (u_bank0)

Every class has a margin of at least 0 at each of the eight instances, setup at SS and hold at FF (208 instance checks in each corner, none below 0, hold at SS included). Both ``func`` runs give FLAT INTERFACES PASS, with 12 and 4 flagged residuals. The worst flat setup slack of any interface class is +39.9 ps (``miss_ready``) and the worst flat hold slack +13.3 ps at FF (``fill_in``).

Not yet run on this layout
--------------------------

- The top's whole signoff run, so this layout has no sign-off verdict.
- ``make flat-interfaces`` in the ``shift`` mode, ``make flat-timing`` on the stitched extracted parasitics, the other own checks, the hand-off views and their read-back.
- signoff's DRC with seeds 2 to 6 at the top, and one clean ``make signoff`` of a release commit.
