r18: release run of release 1.2, first part
===========================================

The machine came up with an empty build cache, so release 1.1's layout had to be built again
before release 1.2's change could start. We cloned commit bc00a21, whose flow, ECO and fill
scripts are those of release 1.1's commit f0dce83, into a clean folder and ran release 1.1's
layout stages at 8 threads: ``make gds``, then ``make eco-rounds`` and ``make fill-rounds``, the
first three steps of ``make signoff``. The checks that follow them (``make signoff-checks``), and
the change (``make release-1-2 RUN=r18``), need the commits that came later in the session, and
run in the same clone once the fill rounds have ended.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - r15 and r16 setup, hold (ns)
     - r18 setup, hold (ns)
     - r18 ended at (UTC, started 20:41)
   * - base (``make gds``)
     - -0.298, +0.012
     - -0.298, +0.012
     - 23:42
   * - ``eco_1``
     - -0.072, +0.013
     - -0.072, +0.013
     -
   * - ``eco_2``
     - +0.026, +0.051
     - +0.026, +0.051
     - 00:56
   * - ``eco_2`` with fill
     - -0.007, +0.044
     - -0.007, +0.044
     - 01:21
   * - first fill round, with fill
     - -0.031, +0.050
     - -0.031, +0.050 (``eco_3``)
     -
   * - second fill round, with fill
     - +0.019, +0.050
     - +0.019, +0.050 (``eco_4``)
     - 02:35

Synthesis and placement took 13 minutes, the clock tree 6, global routing 23, detailed routing
2 hours 14 minutes (46 optimization iterations down to 0 violations), and the final stage 6.
The two ECO rounds, each with its judgement on sign-off's extraction, took 74 minutes.

Density check on a bad input
----------------------------

``make fill-density-fault`` ran on r18's unfilled base GDS (``FILL_RESULTS`` set to the base
variant) at commit 9801855. Each of the three checks failed and named the missed rules, as it
must:

.. code-block:: text

   density: FAIL AFil.g (Activ, global min) 33.12% against 35.0%
   density: FAIL M2.j (Metal2, global min) 16.12% against 35.0%
   density: FAIL TM1.c (TopMetal1, global min) 9.05% against 25.0%
   density: FAIL, 12 rules missed, exempt and missed: TM2.c
   deck_rules: FAIL the deck lists M4Fil.h
   deck_rules: FAIL, 12 rules missed, exempt and missed: TM2.c
   window_density: FAIL Metal2 12284 windows under M2Fil.h 25.0%, 0 over M2Fil.k 75.0%, ...
   window_density: 5 of 6 layers missed, steps of 20.0 um, 54 s
   fill-density-fault: PASS, every density check failed on the unfilled GDS

The kit's deck and our table list the same 12 rules (AFil.g, M1.j, M1Fil.h, M2.j to M5.j,
M2Fil.h to M5Fil.h, TM1.c) besides TM2.c.

Release 1.1's density with the fill
-----------------------------------

The fill GDS of ``eco_4`` has the SHA-256 of release 1.1's notes
(``509422fd...``). ``make fill-density`` on it, at commit 23f1e70 within ``make
signoff-checks``, passed every check: our table (``density: PASS, 0 rules missed, exempt and
missed: TM2.c``, Metal2 35.78% global, the least), the kit's deck (``deck_rules: PASS, 0 rules
missed, exempt and missed: TM2.c``) and the windows (``0 of 6 layers missed``, least Metal2
28.81%).

Release 1.2's change
--------------------

A script in the clone waited for the fill rounds, pulled commit 23f1e70 and started ``make
release-1-2 RUN=r18`` at 02:36. It found every layout stage of release 1.1 up to date and went
on with release 1.1's checks beside the change. The change's routing gave the same wiring as
r17: 29 nets, 7 of which keep their wiring and gain a branch, 5,898 um of new wire and 418 vias.

The change's fill (Metal1 to Metal4 drawn again, the rest release 1.1's) passed ``make
fill-density`` with the rules held: our table and the kit's deck miss nothing but TM2.c, Metal2
is 35.74% global as in r17, and the least windows are Metal2 28.81% and Metal3 30.49%.

Release 1.1's views
-------------------

The views of ``eco_4`` were built at commit 23f1e70, and their SDCs take the run's name from the
build folder::

   # early one likewise for -min. Figures in ns, of run r18, layout variant eco_4 at slow_1p08V_125C:

The committed SDCs read ``of run r12, layout variant eco_5``. The views' checks
(``check_views``, ``make check-liberty``) had not ended when this record was written, so the
views are not committed yet.

Not run in this session
-----------------------

Release 1.1's views, ``signoff --record`` and own checks, and release 1.2's fill timing, masks,
views, ``signoff --record`` and own checks were still running when this record was
written, and end with the session unless its build folder is kept.
