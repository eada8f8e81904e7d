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

