r12: make signoff for release 1.0.1, and the repeat of r11
==========================================================

``make signoff`` in a fresh clone at commit 25664fc with the Makefile's thread counts (8). The
clone ran the flow and the ECO rounds from that commit (``make gds sky130-synth`` and ``make
eco-rounds``) while the fill and the new views were written. It was then brought to commit
a7405e7, which adds them, and ``make signoff`` found the flow and the ECO rounds up to date, since
none of their inputs had changed, and went on with the fill, the views, the sign-off command with
``--record`` and the own checks.

Repeat of r11
-------------

r11 made release 1.0 from a clean checkout at the same flow (commit aff8385), and no flow input
has changed since. r12 gave the same databases byte for byte and the same figures at every step.

.. list-table::
   :header-rows: 1

   * - step
     - r11
     - r12
     - equal
   * - ``base/6_final.odb`` (SHA-256)
     - ``09b5e62e...``
     - ``09b5e62eb657d362186dfc28431c163183e9aac90f84a76aec91ee5320dc5e41``
     - yes
   * - base on sign-off's extraction: setup, hold (ns)
     - -0.462, +0.016 (1 failing item)
     - -0.462, +0.016 (1 failing item)
     - yes
   * - ``eco_1``: setup, hold (ns)
     - -0.072, -0.002 (3 failing items)
     - -0.072, -0.002 (3 failing items)
     - yes, and the same ``6_final.odb``
   * - ``eco_2``: setup, hold (ns)
     - +0.059, +0.016 (0 failing items)
     - +0.059, +0.016 (0 failing items)
     - yes, and the same ``6_final.odb`` (``3c4f8b9f...``)
   * - ``pn_tracker.pg.v`` (SHA-256)
     - ``2e4d0d5f...``
     - ``2e4d0d5f...``
     - yes
   * - base flow, synthesis to final report
     - 64 min
     - 60 min
     -
   * - ECO rounds with their judgements
     - 59 min
     - 69 min
     -

The stage times differ with the other work on the machine. The SPEF and GDS of r11's views carry
their writing dates, so their sums cannot match across runs; with the dates fixed, r12's SPEFs
equal those of two extractions of r11's database (``views.txt``), and r12's filled GDS equals the
two fill builds from r11's ``6_final.gds``
(``7b03d754f4f3d7ecc67fd366cea7a5d61198572c5103b6812152d2dbc2135467``).

Fill and views
--------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make fill``
     - Metal1 2,510, Metal2 27,048, Metal3 26,654, Metal4 70,898, Metal5 56,104, TopMetal1
       10,859 shapes, Activ 5,595 and GatPoly 5,772
     - 939 s, one thread
   * - ``make views``
     - ``check_liberty`` 14,432 figures within 10 ps or 1%; ``check_sdc_views`` 1,056 port
       figures within 0.049 ps; ``check_views`` 127 of 127; every committed small view equal to
       the build
     - 41 min, 4 threads
   * - ``make fill-density``
     - the kit's deck flags AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c, as on
       r11's fill
     - about 25 min, beside the views
   * - ``make fill-bound``
     - ``func`` slow setup +0.0592 to +0.0299 ns, fast hold +0.0158 to +0.0150 ns
     - about 5 min

Sign-off
--------

``signoff run signoff/pn_tracker.toml --record`` (``build/signoff/pn_tracker``) gave SIGNOFF
PASS: 30 groups passed, and frozen, levels, faults and record not applicable. ``record`` wrote
``runs/signoff.csv``, which came out byte for byte r11's. The drc and lvs groups read the
filled GDS (``build/fill/eco/pn_tracker.gds``).

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r11
   * - setup, func, slow / typical / fast (ns)
     - +0.059 / +3.211 / +3.434
     - the same
   * - setup, shift, slow (ns)
     - +3.181
     - the same
   * - hold, slow / typical / fast (ns)
     - +0.077 / +0.042 / +0.016
     - the same
   * - port-register skew, ``clk_core`` at slow
     - 0.352 ns (mean 2.027 ns)
     - the same
   * - clock-pin slew at typical
     - 120 ps
     - the same
   * - static IR drop
     - 0.073% (0.87 mV)
     - the same
   * - power at the workload, typical
     - 50.9 mW
     - the same
   * - DRC (sign-off deck with the kit's extra rules)
     - 0 markers on the filled GDS, 2,702 s
     - 0 markers on the GDS without fill, 1,917 s
   * - LVS
     - clean on the filled GDS, 1,039 s
     - clean, 662 s
   * - bench, coverage, mutants
     - 16 of 16 runs (``test=gains`` with the C - 3 writes); 791 of 791 lines, 352 of 352
       branches; 29 of 30 and 17 of 20
     - the same figures, without the C - 3 writes

The times of r12's drc and lvs include a ``--release`` run of the command that went on beside
them. The own checks passed with r11's figures: scan shift through 8 chains of 10,479
flip-flops, four-state reset on both netlists, ``clk_core`` insertion delay 2.585 ns, idle to workload power 13.6% (5.906 over 43.460 mW)
and current density at most 20% of its limit. ``make signoff`` ended with status 0.

Release run
-----------

``signoff run signoff/pn_tracker.toml --release --out build/signoff/release -j 6`` at commit
a7405e7 on r12's layout, started once the views were built and run beside the ``--record`` run:
SIGNOFF PASS with nothing open, 31 groups passed, levels and faults not applicable. ``rebuilt``
held the committed small views to r12's build (21 of 21), and ``record`` held the run to
``runs/signoff.csv`` (17 of 17). A release run leaves out the kit's extra DRC rules on a block
of over 10,000 cells, so its drc took 1,140 s; density was not checked (``[decks] density`` is
off). The commit that followed, f0cd667, changed documents and run records only, and
``signoff run signoff/pn_tracker.toml --release --out build/signoff/release_1_0_1 -j 8`` at
f0cd667 gave the same verdict (31 groups passed, ``rebuilt`` 21 of 21, ``record`` 17 of 17,
drc 783 s and lvs 712 s, with the end of ``make views-repeat`` beside it). Release 1.0.1 is commit f0cd667.

Views repeat
------------

``make views-repeat`` in r12 builds the fill and the views a second time from the same
databases and compares every size and SHA-256 sum of ``views.txt``. Its second fill gave the
same GDS (``cmp``, sum ``7b03d754...``), and its second views build (``build/views/repeat``,
``check_liberty``, ``check_sdc_views`` and ``check_views`` passing again) gave all 27 files of
``views.txt`` with the same sizes and sums as the first: ``views-repeat: PASS, 27 files with
equal sums in both builds``. It took about 65 min beside the sign-off runs (fill 16 min on one thread,
views on four).

The comparison of ``make views-repeat`` was seen to fail once, against release 1.0's
``views.txt`` of r11 (the GDS, ``pn_tracker.v`` and the SPEFs differ there).
