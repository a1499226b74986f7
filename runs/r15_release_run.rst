r15: base layout with margin, fill keep-out above and below, first release run of 1.1
=====================================================================================

``make signoff`` in a clean clone at commit a984973, started first in the session, so that it
would be release 1.1's run if it closed. The base flow changed in three places against r14: a
data transition target of 0.50 ns for the flow's repair (``SLEW_MARGIN`` 80), a hold repair after
the global route's last change (``post_global_route.tcl``), and a leaf buffer of their own for
clock sinks across a memory row from their leaf driver (``post_cts.tcl``). The fill kept the
least-slack nets clear on the layers above and below as well, and the fill rounds hold their
nets.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - buffers inserted by repair after placement
     - 396
     - 1,640
   * - buffers inserted by repair on the global route
     - 467
     - 867
   * - utilization after global route
     - 59%
     - 60%
   * - worst setup on the global route's estimate
     - -0.23 ns (TNS -0.43)
     - -0.03 ns (TNS -0.05)
   * - standard-cell area of the routed base
     - 1.277 mm2
     - 1.300 mm2

The tree step moved 23 clock sinks that lay across a memory row from their leaf driver behind
11 leaf buffers of their own. The global route's own repair left 792 hold endpoints at
-0.117 ns (``RSZ-0064``, setup in the way), and the repair after its last change found 45 and
inserted 48 buffers:

::

   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   worst slack min -0.041
   worst slack max -0.040

Detailed routing ended with no violation.

Base on sign-off's extraction
-----------------------------

::

   rounds: base setup -0.298 hold 0.012 ns, 5 failing items
   fail setup/func/slow_1p08V_125C: -0.29813 ns (at least 0), u_chan_input.tone_reg[6]$_DFF_PN0_/Q to u_loop_engine.control_stage[16]$_DFF_PN0_/D; 21 of 21859 endpoints miss, by 1.76 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _133652_/X 377.7 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - base, sign-off's extraction
     - r12
     - r14
     - r15
   * - worst setup (ns)
     - -0.462
     - -0.640
     - -0.298
   * - register read path (ns)
     - -0.462
     - -0.640
     - +0.049
   * - worst hold (ns)
     - +0.016
     - -0.218 (``hist_1``)
     - +0.012 (fast)
   * - ``hist_1`` data inputs, hold at slow (ns)
     - -
     - -0.218
     - +0.523

The register read path is no longer the worst: its drivers now meet the transition target, and
the path reads +0.049 ns. The worst path runs from the channel input's tone register to the
loop engine's control stage and carries four hold buffers (3.2 ns) that the flow put ahead of
its endpoint for a shorter path to the same pin. The memory input class of r14 is gone.

First ECO round and its fault
-----------------------------

The first ECO round made the layout worse on sign-off's extraction, and the rounds kept the base:

::

   rounds: eco_1 setup -0.319 hold -0.120 ns, 7 failing items
   rounds: eco_1 gained nothing over base

Its rule for clock nets with far loads had put a buffer halfway along 21 clock nets with more
than 0.2 ns of slew, every one of them inside the tree: the ``clk_core`` trunk
(``eco_clock_far_0``), the correlator branch's root net with the memories' clock buffers, and
17 nets whose far loads were leaf buffers. The register branch came 0.23 ns later, so the port
registers launched later (setup -0.319 ns), and hold failed across branches (-0.120 ns on scan
paths into the gain table). The run was stopped in its first fill round, the rule was limited
to register clock pins and leaf buffers (commit f825796), and ``make signoff`` was started again
in the same clone. The base stages were not rerun, because no input of theirs changed.

With the fill on the base, sign-off's timing groups read -0.422 ns setup and one port register
0.684 ns from the mean arrival (``u_loop_engine.capture[55]``, limit 0.5 ns). Without fill the
same register is 0.615 ns off (sign-off's clocks group on the base): its leaf buffer is fed from
600 um away across three memory rows. Every clock pin stayed under 84.5 ps with the fill (r14:
163.06 ps).

Second rounds and the hold buffers in the way
---------------------------------------------

With the rule limited to register clock pins and leaf buffers, the rounds gave:

.. list-table::
   :header-rows: 1

   * - variant
     - setup, hold (ns)
     - failing items
     - the ECO's own estimate after routing (setup, hold)
   * - base
     - -0.298, +0.012
     - 5
     - -
   * - eco_1
     - -0.138, +0.013
     - 1
     - +0.191, +0.006
   * - eco_2
     - -0.114, +0.052
     - 1
     - +0.201, +0.043
   * - eco_3
     - -0.145, +0.051
     - 1
     - -

The far-load rule now put buffers ahead of 17 leaf buffers, and ``capture[55]`` came within
0.305 ns of the mean (sign-off's clocks group on ``eco_1``, every clock pin under 76.4 ps).
The setup path stayed: its endpoint ``control_stage[16]/D`` has 2.1 ns of delay cells ahead of
it (``hold27944``, ``hold28690``, ``hold27945``) and 1.048 ns of hold slack at the fast corner.
The rounds only size cells, and the sizes that they chose read 0.3 ns better on estimated
wires than on sign-off's extraction. The first fill round read -0.271 ns on ``eco_2`` with fill.

The ECO now takes out a hold buffer on a path that misses setup when the hold slack through it
exceeds its own slow-corner delay by the hold margin (commit 298b98c). A round with it from
``eco_2`` (scratch copy, sign-off's groups on its result) removed ``hold28690``:

::

   hold buffers taken off paths that miss setup: 1 (hold28690)
   fail setup/func/slow_1p08V_125C: -0.012428 ns (at least 0), u_correlator.previous[33]$_DFF_PN0_/Q to u_correlator.acc_write_data[78]$_DFFE_PN0P_/D; 2 of 21859 endpoints miss, by 0.02157 ns in all
   PASS  clocks       16 of 16 items passed, 219 s
   figures: period_ns=8.33 setup_slack_ns=-0.012428 hold_slack_ns=0.051291

The run was stopped again in its first fill round, and ``make signoff`` started once more in the
same clone at commit 298b98c, so that every ECO round runs with both fixes from the base. Its
first round stopped at once: the incremental router could not follow the removal on the base's
routing.

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: repair.tcl, 152 GRT-0703

The removal now comes ahead of the incremental router, and each merged net is reconnected once
the router listens (commit 3af28a6). With it the first round took out ``hold27944`` and
``hold28519``, rerouted 155 nets with no violation, and gave:

::

   rounds: eco_1 setup -0.067 hold 0.013 ns, 1 failing items
   fail setup/func/slow_1p08V_125C: -0.066695 ns (at least 0), u_chan_input.tone_reg[6]$_DFF_PN0_/Q to u_loop_engine.control_stage[16]$_DFF_PN0_/D; 3 of 21859 endpoints miss, by 0.1615 ns in all

The second round took out ``hold28690`` as well:

::

   rounds: eco_2 setup -0.032 hold 0.051 ns, 1 failing items
   fail setup/func/slow_1p08V_125C: -0.031678 ns (at least 0), u_correlator.previous[33]$_DFF_PN0_/Q to u_correlator.acc_write_data[84]$_DFFE_PN0P_/D; 2 of 21859 endpoints miss, by 0.0343 ns in all

The worst path is now the correlator's accumulate path again. The third round was running when
the session ended, which stopped the run.

Third rounds resumed, and the sizing that did not hold
------------------------------------------------------

The rounds now keep a round whose start, parasitics and ECO files are unchanged by content, and
a judgement newer than its database (commit 9338837). ``eco_1`` and ``eco_2`` were made at commit
3af28a6, whose ECO files are those of 9338837; their stamps were written with the same function
from the databases and extractions in the clone, and ``make signoff`` resumed at the third
round:

::

   rounds: eco_2 is kept, its start, parasitics and ECO files are unchanged
   rounds: eco_2 setup -0.032 hold 0.051 ns, 1 failing items
   rounds: eco_3 setup -0.030 hold 0.050 ns, 1 failing items
   rounds: the layout for sign-off is eco_2
   rounds: eco_2+fill setup -0.048 hold 0.044 ns, 1 failing items

The third round resized two cells and swapped pins on six, and read +0.175 ns on its own
estimate; sign-off's extraction of the result read -0.030 ns on the same path
(``previous[33]`` to ``acc_write_data[78]``), whose cells and loads were within a femtofarad
of ``eco_2``'s. The nets that a repair touches lose their extraction and are timed on the
placement estimate, which for the long nets of this path (73 to 94 fF on sign-off's extraction)
is shorter. With the fill the path missed by 0.048 ns, 0.016 ns more than without: the keep-out
above and below held the fill's cost to a sixth of r14's. The first fill round had started the
same sizing when the run was stopped.

The capture side had room. On ``eco_2`` (sign-off's extraction, scratch timing session), the
128 ``acc_write_data`` registers had at least 0.235 ns of hold slack at their data inputs at
the fast corner and at least 5.59 ns of setup slack from their outputs, which go to the
accumulator memories' ``A_DIN``. The ECO now gives a register whose data input misses setup a
later clock through a buffer of its own leaf net, and keeps it there only where every input
keeps the hold margin (0.05 ns, both corners, removal included) and every output the setup
margin (0.15 ns) with the later clock (commit 0b6244b). A round with it from ``eco_2`` and the
filled extraction (scratch copy ``eco_s``, sign-off's groups):

::

   registers given a later clock: 4 behind 4 buffers (eco_skew_0 eco_skew_1 eco_skew_2 eco_skew_3)
   eco_s:      setup +0.015 hold +0.052 ns, 0 failing items
   eco_s+fill: setup -0.004 hold +0.052 ns, 1 failing item (acc_write_data[95], not among the four)
   PASS  clocks       16 of 16 items passed

Each buffer added 0.10 to 0.12 ns at the slow corner.

Fourth start of the rounds, with useful skew
--------------------------------------------

The first fill round was stopped, the fill of ``eco_2`` and its held nets deleted, and ``make
signoff`` started again in the clone at commit 0b6244b. The base's judgement was kept; every
ECO round ran again, since its ECO files had changed.

.. list-table::
   :header-rows: 1

   * - variant
     - setup, hold (ns)
     - failing items
     - registers given a later clock
     - the ECO's estimate (setup)
   * - base
     - -0.298, +0.012
     - 5
     - -
     - -
   * - eco_1
     - -0.072, +0.013
     - 1
     - 12 behind 7 buffers
     - +0.075
   * - eco_2
     - +0.026, +0.051
     - 0
     - 1 behind 1 buffer
     - +0.184

``eco_1`` also took out ``hold27944`` and ``hold28519``, upsized ``_133652_`` and put buffers ahead
of 17 far leaf buffers.


Fill rounds
-----------

The rounds stopped at ``eco_2``, with nothing failing, and the fill rounds timed it with its fill
and repaired on the filled extraction (``build/signoff/fill_rounds.txt``):

.. list-table::
   :header-rows: 1

   * - variant
     - without fill: setup, hold (ns)
     - with fill: setup, hold (ns)
     - failing with fill
     - registers given a later clock
   * - eco_2
     - +0.026, +0.051
     - -0.007, +0.044
     - 1 (``access_rdata[28]``)
     - -
   * - eco_4
     - -0.015, +0.052
     - -0.031, +0.050
     - 1 (``acc_write_data[84]``)
     - 2 behind 2 buffers (``access_rdata[28]``, ``acc_write_data[85]``)
   * - eco_5
     - +0.034, +0.052
     - +0.019, +0.050
     - 0
     - 4 behind 3 buffers (``acc_write_data[84]`` a second time, ``[81]``, ``[82]``, ``[78]``)

The fill rounds' variants are ``eco_4`` and ``eco_5``, because the third start's ``eco_3`` was
still in the clone; it is not used. ``eco_4`` also resized or moved four cells and
read +0.156 ns on its own estimate, but without fill its worst path went from +0.026 ns
(``eco_2``) to -0.015 ns at ``acc_write_data[84]``: the sizing on estimates again did not hold. ``eco_5`` only gave later clocks (three buffers, 18 nets rerouted),
and ``acc_write_data[84]`` is now 0.24 ns later than its leaf, with 0.067 ns of hold slack left
at the fast corner on the ECO's timing. The fill held 3,990, 4,010 and 4,058 nets clear in the
three drawings.

With fill, ``eco_5`` passes every timing group of sign-off (``make fill-timing``): corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. Clock pins under
84.4 ps (typical), port-register skew 0.314 ns, latest mean arrival 2.056 ns at slow.

.. list-table::
   :header-rows: 1

   * - ``eco_5``, worst slack (ns)
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - setup, without fill
     - +0.034
     - +3.174
     - +3.458
     - +2.972
     - +5.019
     - +6.192
   * - setup, with fill
     - +0.019
     - +3.165
     - +3.452
     - +2.762
     - +4.894
     - +6.117
   * - hold, without fill
     - +0.111
     - +0.100
     - +0.052
     - +0.111
     - +0.100
     - +0.052
   * - hold, with fill
     - +0.125
     - +0.113
     - +0.050
     - +0.125
     - +0.113
     - +0.050

The first start of the fill rounds after the fourth start of the ECO rounds was stopped at
02:24 by a script of this session that was to stop the run just before ``signoff --record``
(so that the views could be committed first): it matched the command line of make's recipe
shell, which names that command. ``eco_4``'s partial folders and the held-net list were deleted,
and ``make signoff`` resumed with the fill rounds; ``eco_2``'s fill was not drawn again, and its
timing with fill read the same.

Density of the final fill
-------------------------

``make fill-density`` on ``eco_5``'s fill (the one that the views and sign-off read): the kit's
density deck misses TM2.c alone (TopMetal2, the chip's layer), and every 800 um window inside the
die at a 20 um step meets the window limits (12,284 windows a layer).

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum (%)
     - before fill
     - after fill
     - least window after, any offset
   * - Activ
     - 35
     - 33.13
     - 36.20
     - 34.53
   * - GatPoly
     - 15
     - 21.69
     - 21.69
     - 18.00 (deck's windows)
   * - Metal1
     - 35
     - 28.23
     - 46.93
     - 43.37
   * - Metal2
     - 35
     - 16.08
     - 35.78
     - 28.81
   * - Metal3
     - 35
     - 19.77
     - 37.85
     - 30.49
   * - Metal4
     - 35
     - 13.49
     - 48.48
     - 44.77
   * - Metal5
     - 35
     - 12.14
     - 51.94
     - 46.60
   * - TopMetal1
     - 25
     - 9.27
     - 41.97
     - 37.11 (deck's windows)

Views, sign-off record and own checks
-------------------------------------

``make views`` (at commit 0b6244b, inside ``make signoff``) passed ``check_liberty`` (14,432
figures within 10 ps or 1%), ``check_sdc_views`` (1,056 ports, worst 0.051 ps) and
``check_views`` (127 items). The GDS holds 121,124 filler cells and 732,924 fill shapes.

A script of this session stopped ``make signoff`` when its ``signoff --record`` started
(04:25:50), because the views committed at that point were release 1.0.1's and sign-off's
``rebuilt`` check compares them with the fresh build (it had just failed 0 of 20). The small views
were committed (``make views-commit``, commit 7a84301), the clone pulled, and the record run and
the own checks started by hand with the Makefile's own commands::

   signoff run signoff/pn_tracker.toml --record --out build/signoff/pn_tracker -j 8
   make own-checks

::

   PASS  rebuilt      22 of 22 items passed, 1 s
   PASS  lvs          11 of 11 items passed, 782 s
   PASS  drc          3 of 3 items passed, 2162 s
   SIGNOFF PASS pn_tracker: 30 passed; not applicable: frozen, levels, faults, record
   scan-sim: PASS 8 chains, 10479 flops, every chain shifts through in exactly its length, every flop on a chain but 128 spares and 8 synchronizer stages
   reset-xcheck: PASS synthesized: control outputs known and reg_rdata 0 outside reg_ack after 16-cycle resets (17 s)
   reset-xcheck: PASS final: control outputs known and reg_rdata 0 outside reg_ack after 16-cycle resets (10 s)
   insertion-delay: PASS clk_core insertion delay 2.595 ns, limit 3.000 ns
   insertion-delay-fill: PASS clk_core insertion delay 2.676 ns, limit 3.000 ns
   power-ratio: PASS idle 6.016 mW over workload 44.160 mW is 13.6%, limit 15%, spares included
   power-ratio: spares with their pin load and buffers idle 0.054 mW (0.89%), workload 0.111 mW (0.25%)
   current-density: PASS every layer and via within DCCURRENTDENSITY, worst at 25% of its limit
   pending: 0 open rows of the project's own checks in signoff/pending

Sign-off's drc on the final filled GDS took 1,749 s alone (``--only drc -j 4``, beside the views)
and 2,162 s within the record run. r12's drc of 2,702 s had passed within the default time-out,
so the configuration now sets ``patience = 2``.

Release run
-----------

``runs/signoff.csv`` from the record run was committed (2d110f1), the clone pulled, and
``signoff run signoff/pn_tracker.toml --release --out build/signoff/release_1_1 -j 8`` gave::

   PASS  rebuilt      22 of 22 items passed, 1 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pn_tracker: 31 passed; not applicable: frozen, levels, faults

``make views-repeat``, beside the record run, gave ``views-repeat: PASS, 31 files with equal sums
in both builds``.

With the documents committed (f0dce83), ``--release`` ran again at that commit
(``--out build/signoff/release_1_1_final``) and gave ``SIGNOFF PASS pn_tracker: 31 passed; not
applicable: frozen, levels, faults``, with ``rebuilt`` 22 of 22 and ``record`` 17 of 17. Release
1.1 is commit f0dce83.
