r18: release run of release 1.2
===============================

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

The committed SDCs read ``of run r12, layout variant eco_5``. Every other line of the 22 small
views equals the committed one but the header, which names ``eco_4``, and the large views have
the sums of release 1.1's notes.

Second session
--------------

The session that started the run ended while release 1.1's views were checked and release 1.2's
views were being built, and the build folder was kept. The make target that the stop cut short
had left no file, and the table written two seconds before the stop
(``boundary_shift_fast_1p32V_m40C.csv`` of release 1.1's views) was deleted so that it would be
built again. ``make release-1-2 RUN=r18`` was started again at 04:03 at commit 18f7975, which
changes only the run records. It found every stage up to date up to the views.

Release 1.2's views then failed ``check_views``::

   FAIL pn_tracker_scan.csv: 10480 chain places for 10479 scan flops in the netlist
   check_views: FAIL, 126 passed, 1 failed (build/views/release_1_2)

The scan view was right: chain 6 holds ``spare_48_core_flop_0`` at position 1,069 with a length
of 1,480. The check counted the netlist's scan flops without any ``spare_N_`` flop, the stitched
one too. Commit 616b290 makes it compare the chain's flops with the netlist's scan flops by name
and count the spares that make passes as ``VIEWS_STITCHED``. On r18's views it passes on both
releases (128 items each), and fails on release 1.2 without the list (``not in the count
['spare_48_core_flop_0']``) and on release 1.1 with it (``missing ['spare_48_core_flop_0']``).

``make release-1-2`` stops the change at that failure and goes on with release 1.1's checks, so
``make release-1-2-change THREADS=6`` was started beside them at 04:48, at commit 616b290. The
change's source copy follows the head, so release 1.2's patched RTL was synthesized again for
equivalence; its layout, fill and fill density were found up to date. The small views of both
releases were copied into the clone's ``views/`` (``make -o views views-commit``, and the same
with ``VIEWS_COMMITTED=views/release_1_2``) once their manifests were built and before the
record runs began, so that each configuration's ``rebuilt`` check reads them.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1 (``eco_4``)
     - release 1.2
   * - views: ``check_views``, ``check-liberty``, ``check-sdc``
     - 127 items (128 at 616b290), 14,432 figures, 1,056 ports within 0.051 ps
     - 128 items, 14,432 figures, 1,056 ports within 0.036 ps
   * - ``make fill-density``
     - pass (first session)
     - pass (first session)
   * - ``make fill-timing``
     - (fill rounds)
     - setup +0.019 ns, hold +0.050 ns, clock pins 84.4 ps, port skew 0.314 ns
   * - ``make compare-masks``, fault
     -
     - pass (22 layers, 30,945,477 shapes, 229,012 placements), fault failed as it must
   * - ``signoff --record``
     - SIGNOFF PASS, 29 groups, drc 3,841 s (started 04:18)
     - SIGNOFF PASS, 30 groups, drc 3,652 s (started 04:55)
   * - own checks
     - every one passed (power ratio 13.6%, current density 25%)
     - every one passed (scan shift 8 chains of 10,480 flops, power ratio 13.2%, current
       density 25%); the changed-net pictures equal the committed ones

Both record runs gave lock as not applicable, because the clone lay outside the project's folder,
where ``../shared/lock`` is not found. Release 1.1's figures in ``runs/signoff.csv`` came out
unchanged, and release 1.2's 15 rows were written for the first time. Release 1.2's
``[frozen]``: cells added, removed, moved and resized 0, nets rerouted 29, the base layers, pins,
pin order, outline and Via4 to TopMetal2 unchanged.

Release runs
------------

The views and ``runs/signoff.csv`` were committed (f91303d). In a clone of that commit under the
project's parent folder, whose ``build`` links to r18's build folder, ``signoff run ...
--release`` ran on both configurations side by side at 6 threads each:

.. code-block:: text

   signoff/pn_tracker.toml --release --out build/signoff/release_1_1_1 -j 6 (06:04 to 06:35)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      22 of 22 items passed, 3 s
   PASS  lvs          11 of 11 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pn_tracker: 31 passed; not applicable: frozen, levels, faults

   signoff/pn_tracker_release_1_2.toml --release --out build/signoff/release_1_2 -j 6 (06:04 to 06:36)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      22 of 22 items passed, 3 s
   PASS  frozen       10 of 10 items passed, 787 s
   PASS  lvs          11 of 11 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pn_tracker-release_1_2: 32 passed; not applicable: levels, faults

Release 1.1.1 and release 1.2 are commit f91303d.

Repeat of release 1.1's views
-----------------------------

``make views-repeat`` ran in the clone after the release runs, at commit b21e009 (06:50 to
08:33, 4 threads): the second fill GDS equalled the first (``cmp``), the second views passed
``check_views`` (128 items), ``check-liberty`` and ``check-sdc``, and::

   views-repeat: PASS, 31 files with equal sums in both builds

Not run
-------

Release 1.2's focused mutant draw (``make
release-1-2-mutants``) was not run again; sign-off's own draw ran in both record runs (29 of 30
and 17 of 20).
