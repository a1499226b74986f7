r14: base layout with spare cells, ECO and fill rounds
=====================================================

``make gds`` in a clone at commit 89db5a6, with the spare clock gates left off the tree and hung
after it (r13's finding), then ``make eco-rounds`` with the Makefile's thread counts (8). The
second ECO round crashed, was fixed (commit 7fe5f18) and run again by hand from the first round's
database. The fill rounds ran at that commit, with the fill keep-out of commit fd7dfd7. This is a development run: it is not the
release run of release 1.1, which starts from a clean checkout of the release commit.

Placement and clock tree
------------------------

The insertion gave the same 59 clusters as r13 and the trial on r12's placement. The spare
clock gates hung on the tree (``4_spare_clocks.rpt``) at a median of 63 um and at most 341 um
from their driver, and no clock buffer was added under them:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (no spares)
     - r13
     - r14
   * - mean arrival at the registers after the tree (ns, estimate)
     - 2.052
     - 2.268
     - 2.057
   * - latest arrival (ns, estimate)
     - 2.211
     - 2.460
     - 2.269
   * - clock buffers on the spare flops' nets
     - -
     - 192
     - 0

The floorplan check passed on the placed and the routed database (4,528 items on
``6_final.odb``): every spare cell where the insertion put it, every standard cell within 232 um
of a cluster, the spares 1.39% of the routed base's standard-cell area. Detailed routing ended
with no violation.

Sign-off's logic groups and the scan check
------------------------------------------

With nothing added to the configuration for the spares, sign-off's ``size``, ``structure``,
``equiv`` and ``crossings`` groups passed on the routed base (``build/signoff/r14_logic``, run
with ``results`` and ``base`` set to r14's base), and the scan shift check passed:

::

   scan-sim: PASS 8 chains, 10479 flops, every chain shifts through in exactly its length, every flop on a chain but 128 spares and 8 synchronizer stages

Power
-----

The power own check on the routed base, with the flow's nominal extraction (sign-off's typical
extraction comes with the release run):

::

   power-ratio: spares with their pin load and buffers idle 0.054 mW (0.89%), workload 0.111 mW (0.25%)
   power-ratio: PASS idle 5.986 mW over workload 43.860 mW is 13.6%, limit 15%, spares included

Timing on sign-off's extraction
-------------------------------

::

   rounds: base setup -0.640 hold -0.218 ns, 7 failing items
   fail setup/func/slow_1p08V_125C: -0.64007 ns (at least 0), u_register_bridge.access_address[6]$_DFFE_PN0P_/Q to u_control_registers.access_rdata[14]$_DFFE_PN0P_/D; 16 of 21859 endpoints miss, by 2.807 ns in all
   fail hold/func/slow_1p08V_125C: -0.21837 ns (at least 0), u_correlator.hist_write_data[102]$_DFFE_PN0P_/Q to u_correlator.hist_1.sram/A_DIN[38]; 3 of 21808 endpoints miss, by 0.5623 ns in all

The setup miss is the register read path class of r12 and r13 (-0.462 and -0.562 ns): the
address decode for the register map lies partly in slice 0's channel, 200 to 400 um from the
bridge and the read registers, and its drivers see routed loads of 120 to 220 fF that the global
route's estimate put lower. The hold miss is new: ``hist_1``'s clock buffer hangs directly on
the correlator branch's first net and reaches the memory at 1.785 ns, while the write data
launched at 1.950 ns arrives after 0.56 ns, against the memory's 1.02 ns of hold time at the
slow corner. The first ECO round repairs both classes:

.. list-table::
   :header-rows: 1

   * - variant
     - setup, hold (ns)
     - failing items
     - r12
   * - base
     - -0.640, -0.218
     - 7
     - -0.462, +0.016
   * - eco_1
     - -0.171, -0.041
     - 7
     - -0.072, -0.002
   * - eco_2
     - +0.008, +0.048
     - 0
     - +0.059, +0.016

The second round's setup repair stopped the tool:

::

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

Its buffer removal is now skipped (``-skip_buffer_removal``), and the round ran again with it
from ``eco_1`` (``make eco`` and sign-off's judgement by hand, since the rounds' script had
stopped): slack and electrical passed on sign-off's extraction, setup +0.008 ns and hold
+0.048 ns, so ``eco`` links ``eco_2``. A release run repeats both rounds with the fix.

Fill rounds
-----------

``make fill-rounds`` drew the fill on ``eco_2`` with its keep-out (2,962 clock nets and the
nets of 240 setup paths under 0.5 ns, 4,314 nets) and timed the filled copy with sign-off's
timing groups:

::

   rounds: eco_2+fill setup -0.258 hold 0.044 ns, 1 failing items
   fail setup/func/slow_1p08V_125C: -0.25799 ns (at least 0), u_loop_engine.channel_path[0].error[6]$_DFF_PN0_/Q to u_loop_engine.channel_path[0].partial_count_channel[6]$_DFF_PN0_/D; 18 of 21859 endpoints miss
   fail slew/func/typ_1p20V_25C: 162.93 ps (at most 150), u_control_registers.tone_enable_shadow[28]$_DFFE_PN0P_/CLK; 1 of 10487 pins over

The density of that fill is in the integration notes (Fill and density): the kit's deck flags
only TM2.c, and every window inside the die passes. The first fill round repaired ``eco_2``
with the filled extraction into ``eco_3``, which sign-off passed without fill (setup +0.061 ns,
hold +0.046 ns), and drew the fill again:

::

   rounds: eco_3+fill setup -0.058 hold 0.048 ns, 1 failing items
   fail setup/func/slow_1p08V_125C: -0.057955 ns (at least 0), u_correlator.previous[33]$_DFF_PN0_/Q to u_correlator.acc_write_data[86]$_DFFE_PN0P_/D; 4 of 21859 endpoints miss, by 0.1451 ns in all
   fail slew/func/typ_1p20V_25C: 162.91 ps (at most 150), u_control_registers.tone_enable_shadow[28]$_DFFE_PN0P_/CLK; 1 of 10487 pins over

.. list-table::
   :header-rows: 1

   * - variant
     - without fill: setup, hold (ns)
     - with fill: setup, hold (ns)
     - with fill: clock pins over 150 ps (typical)
   * - eco_2
     - +0.008, +0.048
     - -0.258, +0.044
     - 1
   * - eco_3
     - +0.061, +0.046
     - -0.058, +0.048
     - 1
   * - eco_4
     - +0.093, +0.007
     - -0.066, +0.047
     - 1

The second fill round gained nothing: its repair read +0.040 ns with the old filled extraction
and estimated wires, and the fill drawn on ``eco_4``'s routing left one endpoint at -0.066 ns
on the correlator's accumulate path, r12's worst path without fill:

::

   fail setup/func/slow_1p08V_125C: -0.065748 ns (at least 0), u_correlator.previous[33]$_DFF_PN0_/Q to u_correlator.acc_write_data[89]$_DFFE_PN0P_/D; 1 of 21859 endpoints miss, by 0.06575 ns in all
   rounds: with fill, eco_4+fill setup -0.066 hold 0.047 ns, 1 failing items

The rounds' record (``build/signoff/fill_rounds.txt``) ends on ``eco_4``. The nets of that path
are in the keep-out, so the fill that still loads them lies on the layers above and below, which
the keep-out does not cover.

The clock pin over its slew limit with fill is one leaf of the register side's tree, the same pin
that r13 had at 192.76 ps without the keep-out. The fill rounds repair data paths only, and the
keep-out holds fill 1.0 um off the clock wires on their own layer but not on the layers above and
below. A keep-out of clock wires on the adjacent layers, or a rebuffer rule for clock nets whose
slew the filled extraction puts over the limit, was not tried.

Trials on r14's databases
-------------------------

Before the next layout, each open item was traced on r14's own databases. These trials changed
copies of the scripts in scratch folders and wrote nothing into r14.

**Clock pin.** Sign-off's clocks group on ``eco_4`` without fill already fails the pin:

::

   fail slew/func/typ_1p20V_25C: 153.48 ps (at most 150), u_control_registers.tone_enable_shadow[28]$_DFFE_PN0P_/CLK; 1 of 10487 pins over

Its leaf net ``clknet_3_5__leaf__088774_`` drives three registers at (1163 to 1182, 1206 to
1217) um beside its buffer and this one at (1183, 1331) um, across ``state_bank0_0`` (y 1247 to
1312 um). No spare clock gate hangs on it. The placement estimate gave the pin 36 ps. The new
section of ``post_cts.tcl`` (LEAVES ACROSS A MACRO), run on r14's tree database, found 19 such
sinks on 8 leaves and gave each group a leaf buffer of its own.

**Setup with fill.** With the least-slack nets kept clear on the layers above and below as well
(``keepout_boxes.py``), ``make fill fill-timing fill-density`` on ``eco_4``:

.. list-table::
   :header-rows: 1

   * - keep-out
     - setup, hold with fill (ns)
     - Metal2 global
     - kit's density deck
   * - own layer (r14's rounds)
     - -0.066, +0.047
     - 36.21% (``eco_2``)
     - TM2.c
   * - own layer, both neighbours for clock and least-slack nets
     - not timed
     - 34.00%
     - M2.j, TM2.c
   * - own layer, both neighbours for least-slack nets
     - +0.049, +0.044
     - 35.60%
     - TM2.c

Every window inside the die passed with the last (least Metal2 28.60%). The clock nets therefore
keep their own layer only, and the pin above is fixed in the tree. ``insertion-delay-fill`` on
the filled copy read 2.715 ns latest insertion and 0.283 ns port-register skew.

**Register read path.** Two placement fixes were tried from r14's ``3_2_place_iop.odb`` with the
0.50 ns transition target, and judged at detailed placement on the flow's calibrated estimate
with ideal clocks. On r14's own ``3_5_place_dp.odb`` the path reads +1.496 ns there, and 77 nets
of its read cone have pins on both sides of ``state_bank0_0``.

- A placement region (``dbRegion`` with the control registers, the bridge and the read
  multiplexer's 1,986 cells, 60,086 um2, north of the row): the placer computed a negative free
  area for the region (``GPL-0302``, density adjusted to -0.05), never reduced its overflow
  (1.10), and its timing-driven repair stopped with ``[CRITICAL RSZ-2008] buffering pin
  _129172_/Y: wire step options empty``.
- The same cells moved into a box north of the row after global placement, their order kept,
  then legalized: the path read -2.366 ns with the placer's buffers left in place, -1.181 ns
  with them removed and an incremental global placement added, and 265 nets of the cone
  crossed the row, because the cone's inputs from the loop engine and the status registers stay
  south of it.

Neither went into the flow. The next layout takes the transition target alone for this path.

Not run
-------

The views, the sign-off command on every group (``gatesim``, ``lvs`` and ``drc`` among them),
the own checks other than the power ratio and the scan shift, and ``--release`` were not run on
r14.
