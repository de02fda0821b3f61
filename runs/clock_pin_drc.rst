Clock pin width, found by a second DRC draw
===========================================

signoff's ``drc`` group runs the flow's KLayout deck on a sample of 10 um windows, 223 of the top's 1,113. The closure run and the top's release run drew the same sample, and both passed. As a review, ``signoff run --only drc --seed N`` drew other samples on the closure run's top GDS (commit 79efed0). Seed 2 passed. Seed 3 failed:

::

    FAIL  drc          3 of 4 items passed, 3672 s
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width'
            at (0.00, 101.79) in rob_top, (0.13, 101.79) in rob_top; stock blocks have none

Further draws at the bank (seeds 2, 3 and 4, 36 of 91 windows each) passed.

Cause
-----

Both markers are the vertical edges of the ``core_clk`` pin on M6 at the west edge, at the band's mid-height. ``flow/rob_top/pins.tcl`` places it as a 0.128 x 0.064 um pin. The deck's M6.W.3 flags an M6 vertical edge whose length is an even multiple of the 0.032 um minimum width, and the pin's edges are 0.064 um long. The router joins the pin with one VIA67 on the M6 track at y = 101.776 um, whose M6 enclosure is 0.054 x 0.032 um, so the pin's height serves nothing.

No other pin has such an edge. The database has 750 M4 pins of 0.084 x 0.024 um and 647 M6 pins of 0.069 x 0.032 um at the top, and 791 M5 pins of 0.024 x 0.084 um in the bank.

Fix
---

A scripted stage on the routed database, ``make top-clock-pin`` (``flow/rob_top/clock_pin.tcl``), runs between the second ECO round and the final report. It cuts the pin to the one M6 track inside it, 0.128 x 0.032 um from y = 101.760 to 101.792 um. It first checks that every M6 via enclosure and path point of ``core_clk`` at the pin lies within the new pin, so that the metal there stays one rectangle, and it stops otherwise. Placement and wires are unchanged. ``make top-clock-pin-bad`` cuts the pin one track away from the via, and the stage stops with FLW-0985 as it must:

::

    [INFO FLW-0987] core_clk pin cut from 101758-101822 to 101760-101792 on the M6 track at 101776 (3 M6 shapes of the net at the pin)
    [ERROR FLW-0985] M6 metal of core_clk at (80 101760) (80 101792) leaves the one-track pin

The pin stays as it is in ``pins.tcl``, because a new floorplan reruns the top's whole flow and gives a layout that has not been signed off.

The stage ran on the closure run's second ECO round (a copy of its build folder), followed by ``make top-final`` for fill, the final report and the GDS (5 minutes at 12 threads). The new GDS has the pin at (0, 101.760) to (0.128, 101.792) um on layer 60/251.

Result
------

On the release layout, at the flow of commit de5acb2 (runs/rob_top_clock_pin_signoff.txt):

.. list-table::
   :header-rows: 1

   * - run
     - closure run's GDS
     - release layout
   * - ``signoff run`` whole, ``-j 8``
     - SIGNOFF PASS, 30 groups
     - SIGNOFF PASS, 29 groups (``lock`` not applicable: no copy of the locked limits beside that folder)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 groups, ``record`` 49 of 49
     - SIGNOFF PASS, 30 groups, ``record`` 49 of 49
   * - ``--only drc --seed 2``
     - pass
     - pass
   * - ``--only drc --seed 3``
     - fail, 2 markers of M6.W.3 at the clock pin
     - pass
   * - ``--only drc``, seeds 4, 5 and 6
     - not run
     - pass
   * - setup at SS, hold at FF
     - +29.9 ps, +10.6 ps
     - +29.9 ps, +10.6 ps
   * - drop VDD, VSS
     - 1.64%, 1.68%
     - 1.64%, 1.68%
   * - flat timing, clock insertion, scan shift, four-state, SLVT (``make checks``)
     - pass; +35.8 ps setup at SS, +8.7 ps hold at FF, 449.8 to 513.8 ps
     - pass, the same figures; the interface-class tables are unchanged
   * - hand-off views read back (``make views``)
     - 187 checks in 16 reads
     - 187 checks in 16 reads

``make -k checks-bad`` passed on the release layout as well, and ``make top-clock-pin-bad`` passed on its own.

Not done: no draw of the DRC sample covers every window, so windows that none of the six draws at the top (the default and seeds 2 to 6) took are still unchecked. The fix has not been through a ``make signoff`` from a clean checkout. Such a run is expected to repeat the closure run's layout, since runs repeat at a fixed thread count, and then to cut the pin in the same stage.
