Releases
========

Release 1.2
-----------

Release 1.2 of ``pn_tracker`` is commit f91303d. It adds an error interrupt and ID version 2 to
release 1.1 in metal and via layers alone, from release 1.1's spare cells, on release 1.1's
database. Its release run is r18 (``runs/r18_release_1_2_run.rst``): ``make release-1-2 RUN=r18``
in a clean clone built release 1.1's layout with the figures and sums of release 1.1, then ran
release 1.1's checks beside the change, the change's fill, density, fill timing, mask comparison
and views, ``signoff --record`` on release 1.2's configuration and its own checks. The release 1.2
part was started a second time in the same clone, after ``check_views`` had refused release 1.2's
scan view for a fault of the check (commit 616b290). ``signoff run
signoff/pn_tracker_release_1_2.toml --record`` gave SIGNOFF PASS (30 groups; lock, levels, faults
and record not applicable, the lock because the clone lay outside the project's folder), and every
own check passed. ``signoff run signoff/pn_tracker_release_1_2.toml --release`` at commit f91303d,
which adds the views and the record, gave SIGNOFF PASS with nothing open: 32 groups passed, levels
and faults not applicable, ``lock``, ``frozen`` 10 of 10, ``rebuilt`` 22 of 22 and ``record`` 17
of 17 (``build/signoff/release_1_2`` of r18). The trial r17 on r15's database had given the same
wiring and figures (``runs/r17_release_1_2_change.rst``).

The change
~~~~~~~~~~

- CONTROL bit 4 is ERR_IRQ_ENABLE (read and write, reset 0). ``irq_lock`` is high one cycle after
  IRQ_ENABLE is set while some LOCK_CHANGE bit is set, or after ERR_IRQ_ENABLE is set while
  STATUS.SEQ_ERROR, PAIR_DROP or SATURATED is set, and low one cycle after every source clears.
  ID reads 0x504E5402. With ERR_IRQ_ENABLE at 0 every functional port behaves as in release 1.1,
  ID aside (interface document, Interrupt and Release 1.1).
- The new read bits join the answer after ``access_rdata``, at the input of the bridge's read
  holding register, because the read multiplexer is the block's hardest register path and a
  metal-only change cannot size it (specification, Register bridge).
- Chain 6 grows by the new flop to 1,480 flip-flops; the scan view changes with it.
- The RTL, model and bench changes are the patches ``eco/release_1_2/rtl.patch`` and
  ``bench.patch``, which make applies to a copy of the tree (``make release-1-2-source``).
  Release 1.1's files are unchanged and keep building release 1.1.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - lower left corner (um)
     - use
   * - ``spare_35_buf_4``
     - 1395.84, 1039.50
     - ID address decode (``_046499_``), buffered
   * - ``spare_35_buf_1``
     - 1393.92, 1039.50
     - CONTROL address decode (``_048900_``), buffered
   * - ``spare_35_o21ai_1``
     - 1405.92, 1039.50
     - SEQ_ERROR or PAIR_DROP, with ERR_IRQ_ENABLE
   * - ``spare_35_inv_1``
     - 1389.60, 1039.50
     - its inverse
   * - ``spare_35_a21oi_1``
     - 1403.52, 1039.50
     - the error source, low while it holds
   * - ``spare_48_core_flop_0``
     - 1395.84, 1409.94
     - ERR_IRQ_ENABLE
   * - ``spare_48_core_gate``
     - 1387.68, 1409.94
     - its clock gate, enabled by the CONTROL write, on the ``clk_core`` free branch
   * - ``spare_48_xor2_1``
     - 1413.12, 1406.16
     - answer bit 1
   * - ``spare_54_xor2_1``
     - 1599.36, 1481.76
     - answer bit 0
   * - ``spare_54_mux2_1``
     - 1594.56, 1481.76
     - answer bit 4
   * - ``spare_54_inv_1``
     - 1575.84, 1481.76
     - the lock source, inverted
   * - ``spare_54_nand2_1``
     - 1585.92, 1481.76
     - the interrupt flop's input

The places are those of release 1.1's spare table. The spare table of release 1.2's views
lists every used spare with its new nets.

Nets and layers
~~~~~~~~~~~~~~~

29 nets changed their pins. Seven keep their wiring and gain a branch, and 22 are routed
again, on Metal1 to Metal4 with every other net held: 5,898 um of new wire (Metal1 657,
Metal2 1,508, Metal3 1,994, Metal4 1,739) and 418 vias (Via1 155, Via2 189, Via3 74). Via4,
Metal5, TopVia1 and TopMetal1 are release 1.1's, and so are every layer below Metal1 and the
Activ fill. Sign-off's routing check, and drc and lvs on the filled GDS, passed on the result (r18, drc
3,652 s within the record run).

``[frozen]`` of release 1.2's configuration against release 1.1's database (r18): cells added,
removed, moved and resized 0, nets rerouted 29, base layers, pins, pin order, outline and the
held layers (Via4 to TopMetal2) equal. Equivalence with the resynthesized patched RTL passed
(10,490 registers, 2,804 macro inputs).

Masks
~~~~~

``make compare-masks`` compared release 1.2's filled GDS with release 1.1's (r15's) on every
layer that the change does not use, fill included: 22 layers with 30,945,477 shapes, among them
Activ and its fill, GatPoly, Cont, NWell, pSD, Via4, Metal5 and its fill, TopVia1 and TopMetal1
and its fill, equal shape by shape, and 229,012 cell placements equal; 19 layer and datatype
pairs of Metal1 to Metal4 and Via1 to Via3 were left out as changed (r18, as in r17). ``make
compare-masks-fault`` made it fail on release 1.1's GDS with one ``sg13g2_tielo`` moved by a
site.

Density after fill
~~~~~~~~~~~~~~~~~~

Metal fill was drawn again on Metal1 to Metal4 only; the rest is release 1.1's. ``make
fill-density`` on r18, which fails on any rule but TM2.c, passed: Activ 36.20%, GatPoly 21.69%,
Metal1 46.89%, Metal2 35.74%, Metal3 37.82%, Metal4 48.42%, Metal5 51.94%, TopMetal1 41.97%
global; the least 800 um windows are Metal2 28.81% and Metal3 30.49% (limit 25%). The kit's
deck lists TM2.c alone, as for release 1.1, and r17 gave the same figures.

Timing with and without the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack (ns) of r18 at every corner and mode, without fill (sign-off's timing groups of
release 1.2's configuration) and with it (``make fill-timing``):

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - setup, without fill
     - +0.034
     - +3.174
     - +3.457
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

No repair was needed. Path by path, on r17's final route with the fill, ``access_rdata[28]``
has +0.097 ns, ``[1]`` +0.589 ns, ``[0]`` +1.282 ns and ``[4]`` +1.042 ns, as in release 1.1, the
changed read holding register inputs ``rdata[0]``, ``[1]`` and ``[4]`` +3.801, +3.503 and
+3.103 ns, and ``irq`` +2.879 ns. Clock pins stay under 84.4 ps, the port-register skew is
0.314 ns and the insertion delay 2.676 ns with the fill, as in release 1.1 (r17's final route, ``make fill-timing`` with release
1.2's configuration; r18 gave the same worst slacks, clock pins and skew).

Hand-off views
~~~~~~~~~~~~~~

``make release-1-2-views`` writes release 1.2's views to ``build/views/release_1_2``, and
``make release-1-2-views-commit`` copies the small ones to ``views/release_1_2``: the LEF, with
release 1.1's pins, shapes and obstructions (the header and the order of the VDD and VSS pins
differ), the late and early Liberty models and the SDC of each
mode and corner, the pin table, the scan view with chain 6 of 1,480 flip-flops, and the spare
table, in which the 12 used spares show their new nets. Release 1.2's configuration checks them
(``rebuilt`` 22 of 22). In r18 ``check_views`` passed 128 items, ``make check-liberty`` compared
14,432 figures within 10 ps or 1%, and ``make check-sdc`` found the 1,056 port figures within
0.036 ps. The large views of r18:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pn_tracker.gds``
     - 128,469,866
     - ``c8755de3932f92b03206203a6af967de46d1fe7d924cddf4e08e90db9047459a``
   * - ``pn_tracker.v``
     - 8,925,364
     - ``e4624a3b4292c52ece43d638d2c5a91fb2fb305f717c1c68b28985e78167bb50``
   * - ``pn_tracker.pg.v``
     - 18,026,817
     - ``184341f9b2bb0cce46702047cb05a54bf9fceddb10f4dae7557d2111e577b933``
   * - ``pn_tracker_slow.spef``
     - 73,716,015
     - ``b9a9b3fc88461620cc3edbe33eaecff3b22a5bb5d3103f8c60252b4b38c1dfe9``
   * - ``pn_tracker_typ.spef``
     - 73,733,752
     - ``1122bf43f0a53345ebaead0e131feab3f232d9c0a66d709c57910857c9be8591``
   * - ``pn_tracker_fast.spef``
     - 73,766,773
     - ``9d98fbe06bb428915ba69e3966d8ffc931bb8344e640a8457684277591ba8575``
   * - ``pn_tracker_slow_fill.spef``
     - 69,226,628
     - ``9ad6b90d6e0708f5b4ef744bbf04a24d6b64f7a9237062c76a258076d67ffaf9``
   * - ``pn_tracker_typ_fill.spef``
     - 69,242,488
     - ``b608ff1a2f4bb3b6dcde6f554aa8fa3605ba952ae5207f7202bd672e2956a9cb``
   * - ``pn_tracker_fast_fill.spef``
     - 69,273,998
     - ``053e9c6bf436d42b9242c1b1cf89e222203542a3b98d48420fcd7c87086ef4a8``

Known limits
~~~~~~~~~~~~

- The LEF lists the VDD and VSS pins in the other order than release 1.1's, with the same
  shapes, so the two files are not equal byte for byte.
- Sign-off's density check stays off on both configurations, because the kit's deck cannot
  leave out TM2.c; ``make fill-density`` holds every other rule and fails on a miss.
- The slack of single paths with the fill is r17's; r18 read the worst slacks only.
- Release 1.1's known limits below hold for release 1.2 as well.

Release 1.1.1
-------------

Release 1.1.1 of ``pn_tracker`` is commit f91303d, which also holds release 1.2. It keeps release
1.1's RTL, layout, fill and large views, holds every density rule of the kit but TM2.c by a check
that fails when a rule is missed, and names in the hand-off SDCs the run that made them. Run r18
built release 1.1's layout again in a clean clone on an empty machine
(``runs/r18_release_1_2_run.rst``): every round gave release 1.1's figures, and the filled GDS,
both netlists and the nine SPEF files have the sums of release 1.1's table below. ``signoff run
signoff/pn_tracker.toml --record`` on that layout gave SIGNOFF PASS (29 groups; lock, frozen,
levels, faults and record not applicable, the lock because the clone lay outside the project's
folder), and every own check passed. ``signoff run signoff/pn_tracker.toml --release`` at commit
f91303d, which adds the views and the record, gave SIGNOFF PASS with nothing open: 31 groups
passed, frozen, levels and faults not applicable, ``lock``, ``rebuilt`` 22 of 22 and ``record`` 17
of 17 (``build/signoff/release_1_1_1`` of r18).

What changed, and why:

- **Density rules held.** Sign-off's density deck stays off, because the kit's deck cannot
  leave out TM2.c, the global minimum on TopMetal2, which is the chip's layer. ``make
  fill-density`` stands in and fails on any rule other than TM2.c that the kit's deck lists, on
  any missed row of our table of the filled GDS and on any 800 um window that misses, and
  ``make signoff`` and ``make release-1-2`` run it. On r18's unfilled base GDS each of the three
  checks failed and named the same 12 rules (``make fill-density-fault``). On release 1.1's
  filled GDS all three pass: Metal2 35.78% global, the least, and Metal2 28.81% in the least
  window.
- **Run named in the SDCs.** The plain SDCs name the run and the layout variant that their
  figures come from. The run's name is given on make's command line (``make signoff RUN=r18``)
  and kept in the build folder, and the views stop if it is missing. Release 1.1.1's SDCs read
  "of run r18, layout variant eco_4", and the headers of the LEF, Liberty and CSV views name
  ``eco_4``. r18's ``eco_4`` is the database of r15's ``eco_5``, reached with one start of the
  ECO rounds fewer. No other line of the small views differs from release 1.1's.

The committed views come from ``make views`` in r18: ``check_views`` passed 127 items, and 128
with the check of the scan view by name (commit 616b290, run on r18's views), ``make
check-liberty`` compared 14,432 figures within 10 ps or 1%, and ``make check-sdc`` found the
1,056 port figures within 0.051 ps. ``make views-repeat`` built the fill and the views a second
time from the same database in r18 and gave 31 files with equal sizes and sums. Timing, power,
density and every other figure are release 1.1's, as r18's sign-off gave them again.

Release 1.1
-----------

Release 1.1 of ``pn_tracker`` is commit f0dce83. It is a new layout of the frozen RTL (commit
a36561c) with the outline, pins and floorplan of release 1.0.1, spare cells for metal-only
changes, fill that meets the kit's density rules, and timing that holds with the fill. Run r15
laid it out with ``make signoff`` in a clean clone (``runs/r15_release_run.rst``): the base
stages at commit a984973, the ECO rounds and fill rounds at commit 0b6244b, whose flow files
are those of the release commit. ``signoff run signoff/pn_tracker.toml --record`` gave SIGNOFF PASS (30 groups; frozen,
levels, faults and record not applicable) at commit 7a84301, which holds the views of the run,
and every own check passed. ``signoff run signoff/pn_tracker.toml --release`` at commit 2d110f1,
which adds the record (``runs/signoff.csv``), gave SIGNOFF PASS with nothing open: 31 groups
passed, frozen, levels and faults not applicable, ``rebuilt`` 22 of 22, ``record`` 17 of 17
(``build/signoff/release_1_1`` of r15). At commit f0dce83, which adds these notes to the same flow,
views and configuration, ``--release`` gave the same verdict (``build/signoff/release_1_1_final``
of r15), and CI (``.ci/run`` with an empty HOME) passed.

What changed, and why:

- **Spare cells.** 59 clusters (51 on a centred 400 um lattice and 8 in the gaps), 900 cells
  and 17,758 um2, inserted after global placement, with their inputs tied and their outputs
  open; five clusters carry a ``clk_reg`` pair. Every standard cell lies within 250 um of a
  cluster. The spare clock gates are hung on the tree after it is built. The spare table
  ``views/pn_tracker_spares.csv`` lists every spare of the layout, and
  ``scripts/find_spares.py`` finds the free ones nearest to a point or a net (integration
  notes, Spare cells).
- **Fill that meets the kit's density.** Metal fill in two passes down to 1 x 1 um, Metal1 over
  the filler cells, Activ squares outside the cells and TopMetal1 clear of the straps. Every
  rule of the kit's density deck is met but TM2.c, on TopMetal2, which is the chip's layer
  (table below). Every 800 um window inside the die, at a 20 um step, meets the window limits.
- **Timing with the fill.** The fill keeps 1.0 um from clock wires and from the wires of nets
  with less than 0.5 ns of setup slack, and keeps the footprints of the latter clear on the
  layers above and below as well, grown to twice the oxide between the layers. Sign-off's own
  timing groups time a copy of the database that holds the fill (``make fill-timing``), and
  fill rounds repair on that extraction and draw the fill again (``make fill-rounds``). The
  nets that one drawing kept clear stay clear in the next.
- **Base flow.** A data transition target of 0.50 ns for the flow's repair (the register read
  path went from -0.640 ns on r14's base to +0.049 ns on r15's), hold repair after the global
  route's last change (the ``hist_1`` memory inputs went from -0.218 to +0.523 ns at slow), and
  a leaf buffer of their own for clock sinks across a memory row from their leaf driver (clock
  pins under 84.4 ps typical with the fill, against 162.9 ps on r14).
- **ECO rounds.** The rule for clock nets with far loads buffers only register clock pins and
  leaf buffers; a hold buffer on a path that misses setup is taken out where the hold slack
  through it exceeds its delay by the margin; and a register whose data input misses setup is
  given a later clock through a buffer of its own leaf net where its hold and its outputs'
  setup keep their margins (useful skew). On r15, 15 of the correlator's accumulate registers
  (three of them twice) and one register read register are clocked 0.10 to 0.24 ns later than
  their leaves. A round that a
  stopped run already made is kept when its inputs are unchanged by content.
- **Own checks.** ``insertion-delay-fill`` holds insertion delay and port-register skew with
  the fill. The spare finder counts a spare with an input moved to the other tie net as used.
- **drc's patience.** Sign-off's drc on the final filled GDS took 1,749 s alone (``-j 4``,
  beside the views) and reported 2,162 s within the record run and 822 s within the release run.
  r12's 2,702 s had passed within the default time-out, so ``patience = 2`` doubles every
  tool's time-out to at least three times the longest of these.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the ``eco`` variant (r15's ``eco_5``) to ``build/views/eco``,
and the small ones are committed in ``views/``, the spare table ``pn_tracker_spares.csv`` for
the first time. ``check_views`` passed 127 items, ``make check-liberty`` compared 14,432 figures
within 10 ps or 1%, and ``make check-sdc`` found the 1,056 port figures within 0.051 ps (r15).
The large views of r15:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pn_tracker.gds``
     - 128,489,032
     - ``509422fdbb706b877551b7f14deef49f205e97f10917de97621a48e11fcf5d7c``
   * - ``pn_tracker.v``
     - 8,924,765
     - ``f89aec43967a50eb62b3a140f81e4812c9298b2feb67ebb964b2c1c410a7ab0e``
   * - ``pn_tracker.pg.v``
     - 18,026,218
     - ``a9e8b664b3c86efbdbaf21a1a90e39b58e6686e17d3b2b188f4e49d913fd5e3a``
   * - ``pn_tracker_slow.spef``
     - 73,481,976
     - ``e3d00b465239d2198a80b999eea44a1e48d5b6d801c8104e037dfa7347012acc``
   * - ``pn_tracker_typ.spef``
     - 73,499,656
     - ``5330273e73800f02bd3a597a4a005fae61ecd8f9fb5969cb05dc69b90db8daa0``
   * - ``pn_tracker_fast.spef``
     - 73,532,614
     - ``1ee8331dfdde275006073613278714eff05c3f0ef18daa3ed0b9f15b9ce9c204``
   * - ``pn_tracker_slow_fill.spef``
     - 68,994,542
     - ``11918393d0a85c32e4803281aebd8fc47a6bc1e0941613046ee9cce203980f8f``
   * - ``pn_tracker_typ_fill.spef``
     - 69,010,209
     - ``24fbd19bee0bc1cf4cfbcd78c8087f96f148612f2d6d5923fd7ad9b7efa3aa1a``
   * - ``pn_tracker_fast_fill.spef``
     - 69,041,945
     - ``df515d6fef50fab593c3c1383dc99c93f15a4716c19d3dbe8550002759c00f3a``

The GDS holds 121,124 filler cells and the fill (Activ 9,993 shapes, Metal1 91,614, Metal2
143,124, Metal3 111,356, Metal4 175,497, Metal5 187,826, TopMetal1 13,514). ``make views-repeat`` built the fill and the views a second time from the same database: 31 files with equal sizes and sums.

Spare cells
~~~~~~~~~~~

``views/pn_tracker_spares.csv`` lists 900 spare cells in 59 clusters. Each cluster holds one
each of ``a21oi_1``, ``buf_1``, ``buf_4``, ``inv_1``, ``inv_4``, ``mux2_1``, ``nand2_1``,
``nor2_1``, ``o21ai_1`` and ``xor2_1``, its ``tiehi`` and ``tielo``, and a spare clock gate
(``slgcp_1``) with two scan flops (``sdfrbp_1``) on ``clk_core``; five clusters carry a second
gate and two flops on ``clk_reg``. In the table every spare's inputs are on its own cluster's tie nets; the ECO rounds
insert cells of their own and use no spare.

Density after fill
~~~~~~~~~~~~~~~~~~

Global densities (%) of r15's final layout before and after fill, from ``make fill-density``,
with the kit's density deck on the filled GDS and our check of every 800 um window inside the
die at a 20 um step (12,284 windows a layer):

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - before
     - after
     - least window after (limit 25)
     - kit's deck
   * - Activ
     - 35
     - 33.13
     - 36.20
     - 34.53
     - met
   * - GatPoly
     - 15
     - 21.69
     - 21.69
     - 18.00 (deck's windows)
     - met
   * - Metal1
     - 35
     - 28.23
     - 46.93
     - 43.37
     - met
   * - Metal2
     - 35
     - 16.08
     - 35.78
     - 28.81
     - met
   * - Metal3
     - 35
     - 19.77
     - 37.85
     - 30.49
     - met
   * - Metal4
     - 35
     - 13.49
     - 48.48
     - 44.77
     - met
   * - Metal5
     - 35
     - 12.14
     - 51.94
     - 46.60
     - met
   * - TopMetal1
     - 25
     - 9.27
     - 41.97
     - 37.11 (deck's windows)
     - met
   * - TopMetal2
     - 25
     - 0
     - 0
     - 0
     - TM2.c (the chip's layer)

Metal2 has the least margin, 0.78 points over its global minimum.

Timing with and without the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack (ns) of the released layout (r15's ``eco_5``) at every corner and mode, on
sign-off's extraction without fill (``signoff --record``, r15) and with the fill (``make fill-timing``,
sign-off's timing groups on the filled copy):

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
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

With the fill, every clock pin stays under 84.4 ps (typical), the port-register skew is
0.314 ns and the latest mean arrival 2.056 ns at slow; the own check
``insertion-delay-fill`` gives 2.676 ns of insertion delay with the fill (2.595 ns without, limit 3.0 ns).

Known limits
~~~~~~~~~~~~

- The planned size is about 48,500 cells without buffers and ties against the requirements'
  "about 31,000", within the locked ceiling.
- Sign-off's density check stays off, because TopMetal2, the chip's layer, fails TM2.c on the
  block alone; every other rule of the kit's density deck is met.
- Sign-off's layout and deck groups read a database without fill, since its extraction ignores
  fill held as ``dbFill``; the fill's timing is judged on a copy that holds it as a grounded
  net, which bounds a floating fill's coupling from above.
- Metal5 and TopMetal1 fill lies over the memories. The kit's memory datasheets say only that
  the memories use metal up to Metal4, and their LEF leaves Metal5 and above free (integration
  notes, Fill and density).
- The ECO's sizing reads better on its estimates than on sign-off's extraction, by up to
  0.2 ns on the correlator's accumulate path, so closure on r15 rests on the useful skew of
  its rounds; setup with fill is +0.019 ns.
- The timing models hold the signed-off clock slew and have no table over it. The typical
  models and the reset arcs are not compared by ``make check-liberty``. A top must set the
  block instance's derate to 1.0, since the models already carry the block's 5%.
- ``make check-sdc`` needs root for its mount namespace.
- The SRAM macros are black boxes to DRC and LVS, as the kit ships them.
- Two mutants survive with the cases tried (verification plan).

Tools and kits are those of release 1.0.1. Every figure of this release comes from run r15.

Release 1.0.1
-------------

Release 1.0.1 of ``pn_tracker`` is commit f0cd667. It keeps release 1.0's layout and RTL and
changes the hand-off views so that the chip can use them as they are. Run r12 laid the design
out again with ``make signoff`` from a clean checkout, and its databases came out byte for byte
those of r11 (``runs/r12_release_1_0_1.rst``). ``signoff run signoff/pn_tracker.toml --release``
on r12's layout at commit f0cd667 gave SIGNOFF PASS with nothing open: 31 groups passed, levels
and faults not applicable, ``rebuilt`` 21 of 21, ``record`` 17 of 17
(``build/signoff/release_1_0_1`` of r12). A first ``--release`` run at commit a7405e7, which
holds the same flow, views and configuration, had given the same verdict.

What changed, and why:

- **Timing models with on-chip variation.** Release 1.0's models held no derate and only the
  latest clock-to-output at the slow and typical corners, so a top that checked hold through
  them was optimistic. Each mode and corner now has a late and an early model
  (``pn_tracker_MODE_CORNER.lib`` and ``_early.lib``) with the block's 5% derates. Setup and
  hold are tables over the data pin's slew (0.0186 to 2.5074 ns), and clock-to-output tables
  over the load (to 0.3 pF, 0.6 pF on ``scan_out``). ``make check-liberty`` compares every arc
  with a separate derated timing session of the database at both ends of each table and at the
  signed-off point (14,432 figures within 10 ps or 1%, r12).
- **Constraints without the sign-off tool.** The hand-off SDCs placed the port budgets through a
  helper of the sign-off installation. There is now one plain SDC for each mode and corner with
  the clock arrival written into each budget as a number. ``make check-sdc`` reads them with
  the helper out of reach and finds the same arrival, required time and slack at every port as
  the flow's SDC (1,056 port figures within 0.05 ps, r12).
- **Fill.** The GDS carries metal fill on Metal1 to TopMetal1 and Activ and GatPoly fill outside
  the cells (``make fill``), and sign-off's drc and lvs read the filled GDS. TopMetal2 stays the
  chip's. Density before and after fill and the bound on the fill's coupling are in the
  integration notes (Fill and density).
- **Logical netlist.** ``pn_tracker.v`` keeps the 179 antenna diodes, whose pins the SPEF
  carries. Without them, timing from the views put an input up to 62 ps off.
- **Repeatable views.** The SPEF's ``*DATE`` line is the Unix epoch, and the filled GDS is
  written without timestamps, so one database gives the same bytes. ``make views-repeat``
  builds the fill and the views a second time and compares every sum. In r12 the two builds gave
  all 27 files with equal sizes and sums, the six above among them.
- **GAIN write cycle.** The interface document now states that a GAIN write landing in C - 4 or
  earlier is used by its tone's update and one landing in C - 3 or later from the next update,
  and ``test=gains`` writes every tone in C - 3 as well.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the ``eco`` variant (r12's ``eco_2``) to ``build/views/eco``,
and the small ones are committed in ``views/``. The large views of r12:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pn_tracker.gds``
     - 92,746,508
     - ``7b03d754f4f3d7ecc67fd366cea7a5d61198572c5103b6812152d2dbc2135467``
   * - ``pn_tracker.v``
     - 8,712,586
     - ``9ff608250802b5a07b21cb4c5e5fb711dbb500570089fb54874a3a795f4d6ba8``
   * - ``pn_tracker.pg.v``
     - 17,916,548
     - ``2e4d0d5feb11daaf481b4be413eba9ec2575a358ff6f74cf4f04d08db0006c9b``
   * - ``pn_tracker_slow.spef``
     - 71,226,936
     - ``beaf000b433bd08628d8fc6083a67ef1feea8a854e8dfed259607ab061d80470``
   * - ``pn_tracker_typ.spef``
     - 71,243,117
     - ``bc60c9c2afdcfb9a96a0c7209810b5cde2af70d4349a557be42d8798f7ad4a38``
   * - ``pn_tracker_fast.spef``
     - 71,273,299
     - ``f3a97ec3be0e073d8d3a7c57c9260be8058c1a948c5684fe3dbc614510af4dc7``

The SHA-256 sums of the netlists equal release 1.0's for ``pn_tracker.pg.v``. The GDS and SPEF
sums differ from release 1.0's by the fill and the fixed dates, and ``pn_tracker.v`` by the
antenna diodes.

Density after fill
~~~~~~~~~~~~~~~~~~

The fill raises every metal layer, but the kit's density deck on the filled GDS still flags
twelve rules, so sign-off's density check stays off. The figures are global densities (%)
before and after fill, from ``make fill-density`` in r12, and the full table with the
800 x 800 um windows and the causes is in the integration notes (Fill and density).

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - before
     - after
     - rules missed after fill
   * - Activ
     - 35
     - 32.89
     - 34.61
     - AFil.g
   * - GatPoly
     - 15
     - 21.90
     - 22.98
     - none
   * - Metal1
     - 35
     - 27.85
     - 28.51
     - M1.j
   * - Metal2
     - 35
     - 15.85
     - 23.04
     - M2.j, M2Fil.h
   * - Metal3
     - 35
     - 19.43
     - 26.52
     - M3.j, M3Fil.h
   * - Metal4
     - 35
     - 13.45
     - 32.31
     - M4.j, M4Fil.h
   * - Metal5
     - 35
     - 11.92
     - 26.84
     - M5.j, M5Fil.h
   * - TopMetal1
     - 25
     - 9.61
     - 24.04
     - TM1.c
   * - TopMetal2
     - 25
     - 0
     - 0
     - TM2.c (the chip's layer)

Known limits
~~~~~~~~~~~~

- The planned size is about 48,500 cells without buffers and ties against the requirements'
  "about 31,000", within the locked ceiling.
- Density is not met after fill (table above). Metal1 to Metal4 cannot be filled over the
  memories, gaps under 4 um between wires take no fill, and Activ fill fits only outside the
  cells. The chip must allow for the block's area in its own density checks.
- Sign-off's timing does not see the fill, because it extracts the database. The bound with
  the fill as grounded wires leaves +0.030 ns of setup (``func``, slow) and +0.015 ns of hold
  (fast), and the hand-off SPEF and models carry no fill either.
- The timing models hold the signed-off clock slew and have no table over it. The typical
  models and the reset arcs are not compared by ``make check-liberty``. A top must set the
  block instance's derate to 1.0, since the models already carry the block's 5%.
- ``make check-sdc`` needs root for its mount namespace.
- The SRAM macros are black boxes to DRC and LVS, as the kit ships them.
- Two mutants survive with the cases tried (verification plan).
- The flow reaches sign-off only through its ECO rounds: on the base layout, sign-off puts
  register read paths at -0.462 ns where the global-route estimate has them met.

Tools and kits are those of release 1.0. Every figure of this release comes from run r12; the
sign-off figures are in ``runs/signoff.csv`` and in ``build/signoff/pn_tracker/report.json`` of
that run.

Release 1.0
-----------

Release 1.0 of ``pn_tracker`` is commit 35b904a. It is the IHP SG13G2 build of the
frozen RTL (commit a36561c), laid out by run r11 (``make signoff`` from a clean checkout, flow of
commit aff8385, two ECO rounds) and signed off with ``signoff run signoff/pn_tracker.toml
--release`` on that layout: SIGNOFF PASS, 31 groups passed and frozen, levels and faults not applicable, with nothing
open (``build/signoff/release`` of run r11).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of the ``eco`` variant (run r11's ``eco_2``) to
``build/views/eco``. The small views are committed in ``views/`` and sign-off's ``rebuilt`` check
compares them with each fresh build. The large ones stay build outputs, with these sizes and
SHA-256 sums from run r11:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``pn_tracker.gds``
     - 79,598,348
     - ``7e59938a1c21adcdc41ae2b97939d9ea3ecb5f7c0c5f80298ca6867b8b8845d6``
   * - ``pn_tracker.v``
     - 8,703,914
     - ``ba82c160cd2854c5e5125b29d63209d5809db1972d3ccebd2c96d0d6265a7c6d``
   * - ``pn_tracker.pg.v``
     - 17,916,548
     - ``2e4d0d5feb11daaf481b4be413eba9ec2575a358ff6f74cf4f04d08db0006c9b``
   * - ``pn_tracker_slow.spef``
     - 71,226,935
     - ``bcbd3b4b3f82d993cf8945ff9a2a8c28d34c9d78c21768fcd4fb014050161e65``
   * - ``pn_tracker_typ.spef``
     - 71,243,116
     - ``2749de03bd2b849a3bdc05ca6163c231fe28a604f24416afc8f7c51ab678688e``
   * - ``pn_tracker_fast.spef``
     - 71,273,298
     - ``bf24bf2e3e28651796320bb79731c92fa71f3396301d8963f4a9ff1c4b270c27``

The GDS holds the filler cells but no metal fill, which is left to the chip. The netlist
``pn_tracker.v`` leaves out physical cells and supply pins, and ``pn_tracker.pg.v`` holds both.
The SPEF of the slow and fast corners scale the nominal extraction's capacitance by 1.12 and
0.88, as sign-off does.

Tools and kits
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - tool or kit
     - version
   * - ``signoff`` (the project's sign-off)
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - OpenROAD-flow-scripts
     - as installed in ``$FLOW_HOME``, platform ``ihp-sg13g2``
   * - Yosys with read_slang
     - 0.69
   * - KLayout (DRC and LVS decks of the kit)
     - 0.30.8
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - IHP SG13G2 PDK, cells and SRAM
     - as installed in ``$PDK_ROOT/ihp-sg13g2`` (0.3.0)
   * - sky130A, ``sky130_fd_sc_hd`` and ``sky130_sram_macros`` (reference synthesis only)
     - as installed in ``$PDK_ROOT/sky130A``

Figures
~~~~~~~

Every figure comes from run r11. The sign-off figures are in ``runs/signoff.csv`` and
``build/signoff/pn_tracker/report.json`` of that run, and the table in the README gives each
target with its result.

Known limits
~~~~~~~~~~~~

- The planned size is about 48,500 cells without buffers and ties against the requirements'
  "about 31,000", within the locked ceiling; the combinational logic is about twice the
  estimate (specification, Size).
- The Liberty models carry no on-chip variation, so their setup and hold arcs are up to 0.18 ns
  (slow) and 0.08 ns (fast) optimistic against the block's sign-off; the slow and typical models
  keep the latest clock-to-output. A top that needs the block's margins should time it flat with
  the SPEF.
- The GDS has no metal fill, and the sign-off DRC deck did not check density.
- The SRAM macros are black boxes to DRC and LVS, as the kit ships them.
- Two mutants survive with the cases tried, and the cycle in which a GAIN write landing in
  C - 3 takes effect is not fixed by the interface document (verification plan).
- The flow reaches sign-off only through its ECO rounds: on r11's base, sign-off put register
  read paths at -0.462 ns where the global-route estimate had them met.
- Only one clean-checkout run (r11) was made at this flow; a second run to show that it repeats
  within the record tolerance was not made.
