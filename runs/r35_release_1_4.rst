r34 and r35: release 1.4, the layout made anew from synthesis
==============================================================

Both runs are ``make signoff THREADS=7`` in a fresh clone with an empty build folder.

- Run r34 built commit 18b2d75, the first RTL with the four mends, and was stopped after the
  tree. Its placement repair ended at -0.769 ns. Behind the parser's ``stopped`` register, the
  worst endpoints were the 512 visit flags of the pending sets and the session stamp's count
  ``now``, at about -0.6 ns, on a path from the ``TICK`` register through the limit's
  subtraction, the tick's compare and the epoch test to the flags' enables.
- Run r35 built commit d5ec6cc, in which ``fw_lookup`` registers the tick limit and the epoch's
  end (commit ab4f829). Later commits change only the bench, the faults, documents and
  ``make release-patch``, which no stage reads, and the clone was given them while it ran.

Layout
------

The floorplan stage's effective utilization is 0.513, against 0.501 for release 1.3's RTL
(release 1.2's layout). The spare stage printed ``spares: 92 islands (15 proportional, 12
channel, 65 coverage), 595 spare gates, 1.30 % of 45869 logic cells``.

.. list-table:: Worst setup slack by stage, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - r34
     - r35
   * - Placement repair
     - -0.769 ns (``u_front.u_parser.stopped``)
     - -0.005 ns (``u_back.u_pending.request_enable[1]``)
   * - Tree repair
     - stopped
     - -0.243 ns (``u_back.u_pending.request_enable[1]``)
   * - Global route, after its repair
     - 
     - -0.430 ns (``u_back.u_stats`` counters); no overflow after 14 extra iterations

Routing and sign-off
--------------------

Detailed routing ended with no violation and no antenna violation, and the four repair rounds
followed. The repair's own report gave setup +0.050 ns and hold +0.051 ns at the end. ``signoff
run`` then ended::

   FAIL  electrical   25 of 28 items passed
         fail fanout/shift/slow_1p08V_125C: 1 pins over; worst place36610/X 9 (at most 8)
   FAIL  record       17 of 23 items passed
         fail cell_area_um2: 1.0763e+06, recorded as 1.0095e+06 (within 2.02e+04)
         fail excepted_endpoints: 15014, recorded as 14004 (within 0.02)
         fail power_mw: 116.53, recorded as 105.98 (within 2.12)
   SIGNOFF FAIL current_fw (not signed off): 29 passed; failed: electrical, record

The fanout miss is also at the typical and fast corners. The own checks gave::

   utilization: FAIL 61.69 % of the core, over the 60.0 % planned for the routed core
   current_density: FAIL Metal1    1.254  0.228 mA over 0.26 um at (627.62, 721.98) on VSS, test=msgrate
   spare_distance: FAIL worst distance 150.3 um, over 150 um

The msgrate run's power and drop passed. The fanout, current density and spare distance misses
were not examined, the utilization follows from the mend's area, and the record is to be renewed
once the rest passes. A fresh clone of commit fd813d8 failed ``bash .ci/run`` with an empty
``HOME`` at the spare distance check on the placed layout.
