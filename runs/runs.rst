Runs
====

Setup slack is at the slow corner with the ``func`` constraints, with ideal clocks before the
clock tree. Area is the standard-cell area after the stage reached. A dash means the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - r01
     - ba0a7c3
     - detailed placement
     - +0.574
     - 0
     - -
     - -
     - -
     - 0.96
     - ``r01_first_synthesis.rst``
   * - r02
     - 6939507
     - detailed placement
     - +0.47
     - 0
     - -
     - -
     - -
     - 0.93
     - ``r02_cordic12_place.rst``
   * - r03
     - d05c55c
     - detailed placement, scan flip-flops in
     - -0.021
     - -0.021
     - -
     - 0 (global route estimate)
     - -
     - 1.10
     - ``r03_scan_place.rst``
   * - r04
     - 0de01a1
     - global route (stopped, chains in scattered order)
     - -0.42 (placement)
     - -
     - -
     - about 39,000 tracks at iteration 15
     - -
     - -
     - ``r05_scan_cts_route.rst``, first attempt
   * - r05
     - see record
     - GDS
     - -1.206 (extracted)
     - -136.2
     - -0.262 slow, -0.086 fast
     - 0
     - 0 (sign-off deck)
     - 1.26
     - ``r05_scan_cts_route.rst``, ``r05_signoff.rst``
   * - r06
     - see record
     - post-route ECO, GDS
     - -0.470 (flow extraction)
     - -2.28
     - +0.088 slow, +0.051 fast
     - 0
     - 0 (router)
     - 1.26
     - ``r06_eco.rst``
   * - r07
     - 3dd76de
     - detailed route (final stage lost, see record)
     - -2.917 (sign-off)
     - -90.1
     - -0.155 slow, -0.082 fast
     - 0
     - 0 (router)
     - 1.26
     - ``r07_lock_flags_route.rst``
   * - r08
     - a36561c
     - GDS, full sign-off, ECO
     - -0.631 (sign-off), -0.078 after the ECO, +0.159 after a second round
     - -1.91
     - -0.171 slow, -0.118 fast
     - 0
     - 0 (router); LVS clean
     - 1.26
     - ``r08_freeze_signoff.rst``
   * - r09
     - 3915494
     - GDS, two ECO rounds, full sign-off with ``--record`` (``make signoff``)
     - -1.561 (sign-off, base), -0.426 after the ECO rounds
     - -0.43
     - +0.009 slow, -0.005 fast
     - 0
     - 0 (router and sign-off deck); LVS clean
     - 1.25
     - ``r09_make_signoff.rst``
   * - r10
     - ca241e8
     - GDS, one ECO round (dropped), full sign-off with ``--record`` (``make signoff``)
     - -0.231 (sign-off, base); -1.803 after the round
     - -0.27
     - +0.004 slow, -0.003 fast
     - 0
     - 0 (router and sign-off deck); LVS clean
     - 1.27
     - ``r10_release_attempt.rst``, ``r10_correlation.rst``
   * - r11
     - aff8385, e8accd9
     - GDS, two ECO rounds, views, full sign-off with ``--record`` (``make signoff``): SIGNOFF PASS
     - -0.462 (sign-off, base), +0.059 after round 2
     - 0
     - +0.077 slow, +0.016 fast
     - 0
     - 0 (router and sign-off deck); LVS clean
     - 1.26
     - ``r11_make_signoff.rst``
   * - r12
     - 25664fc, a7405e7
     - GDS, two ECO rounds, fill, views, full sign-off with ``--record`` (``make signoff``) and
       ``--release``: SIGNOFF PASS; the databases equal r11's byte for byte
     - -0.462 (sign-off, base), +0.059 after round 2
     - 0
     - +0.077 slow, +0.016 fast
     - 0
     - 0 (router and sign-off deck, filled GDS); LVS clean
     - 1.26
     - ``r12_release_1_0_1.rst``
   * - r13
     - 0dde6ed, b886b8b
     - GDS with spare cells and one ECO round; stopped once in the clock tree step and on the
       floorplan check of the routed database
     - -0.562 (sign-off, base), -0.644 after round 1
     - -7.405 (base)
     - -0.005 fast (base)
     - 0
     - 0 (router)
     - 1.28 (base)
     - ``r13_spares_first_layout.rst``
   * - r14
     - 89db5a6, 7fe5f18
     - GDS with spare cells hung after the tree, ECO rounds, fill rounds
     - -0.640 (sign-off, base), +0.093 after four rounds (two on the filled extraction); -0.066
       with fill
     - -2.807 (base)
     - -0.218 slow, SRAM input (base)
     - 0
     - 0 (router)
     - 1.28 (base)
     - ``r14_spares_layout.rst``
   * - r15
     - a984973 (base), 0b6244b (ECO and fill rounds), 7a84301 (sign-off)
     - GDS of the base with spares; ECO rounds started four times in the same clone after faults
       of the ECO script; two rounds with useful skew, two fill rounds; views; release run of 1.1
     - -0.298 (sign-off, base), +0.026 after two rounds, +0.034 after the fill rounds; +0.019
       with fill
     - -1.760 (base)
     - +0.012 fast (base), +0.050 fast with fill
     - 0
     - 0 (router), 0 (sign-off's drc on the filled GDS)
     - 1.30 (base)
     - ``r15_release_run.rst``
   * - r16
     - de63b79 (release 1.1's flow, f0dce83's)
     - ``make signoff`` in a clean clone, release 1.1 rebuilt from committed files; base, ECO
       rounds and fill rounds as in r15 (``eco_4`` here, ``eco_5`` in r15); views and sign-off
       ran past the end of the session
     - -0.298 (base), +0.026 after two rounds; +0.019 with fill
     - -1.760 (base)
     - +0.012 fast (base), +0.050 fast with fill
     - 0
     - 0 (router)
     - 1.30 (base)
     - ``r16_release_1_1_rebuild.rst``
   * - r17
     - dc58b7a, then 9f55be4 and later (``route.py``)
     - release 1.2's change on r15's ``eco_5``: connect, scratch routing, splice, final stage,
       fill, masks, views; sign-off's groups in parts
     - +0.034; +0.019 with fill
     - 0
     - +0.052 fast, +0.050 with fill
     - 0
     - 0 in the scratch session; 8 in sign-off's routing check before the patch fix
     - 1.30
     - ``r17_release_1_2_change.rst``
   * - r18
     - bc00a21 (release 1.1's flow, f0dce83's); checks at 18f7975 and 616b290
     - release run of release 1.2 on an empty machine, over two sessions: release 1.1's base,
       ECO and fill rounds as in r15 and r16, its filled GDS equal to release 1.1's; the density
       checks and their fault; both releases' views; ``signoff --record`` on both
       configurations (SIGNOFF PASS) and their own checks; ``--release`` on both at f91303d
     - -0.298 (base), +0.026 after two rounds; +0.034 signed off, +0.019 with fill (``eco_4``)
     - 0
     - +0.012 fast (base), +0.052 signed off, +0.050 fast with fill
     - 0
     - 0 (sign-off's routing check, both releases)
     - 1.30 (base)
     - ``r18_release_1_2_run.rst``

Repeat of r11 by r12
--------------------

r12 ran ``make signoff`` from a clean checkout at the flow of r11, for release 1.0.1. Its base
and ECO-round figures on sign-off's extraction equal r11's, and so do the databases, byte for
byte (``runs/r12_release_1_0_1.rst``).

.. list-table::
   :header-rows: 1

   * - variant
     - r11 setup, hold (ns)
     - r12 setup, hold (ns)
     - ``6_final.odb`` equal
   * - base
     - -0.462, +0.016
     - -0.462, +0.016
     - yes
   * - eco_1
     - -0.072, -0.002
     - -0.072, -0.002
     - yes
   * - eco_2 (signed off)
     - +0.059, +0.016
     - +0.059, +0.016
     - yes
