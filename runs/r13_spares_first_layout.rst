r13: first layout with spare cells
==================================

``make gds`` and ``make eco-rounds`` in a clone at commit 0dde6ed (spare insertion in
``flow/spares.tcl``), with the Makefile's thread counts (8). The run stopped twice, was brought
to commit b886b8b after the first stop, and its ECO rounds were stopped in the second round once
the cause of the third finding below was clear. It decided three changes to the spare design,
which run r14 carries.

Insertion
---------

The insertion after global placement gave the same clusters as the trial on r12's placement:

::

   spares: 59 clusters (51 on the lattice), 900 cells, 17758 um2, 1.59% of the standard-cell area
   spare clusters 59 (5 with clk_reg flops), 17758 um2, 1.58% of the standard-cell area, farthest cell 232 um
   check_floorplan: PASS, 3688 passed, 0 failed, 0 skipped (3_place.odb)

Unclocked spare flops
---------------------

The clock tree step stopped in ``post_cts.tcl``:

::

   post_cts: 543 latency balancing buffers bypassed
   Error: cts.tcl, 90 domain error: argument not in valid range

The timer propagates the tied-off enable through the spare clock gate, so the spare flops' clock
pins have no arrival (``-INF``) and no clock, and the branch means that the balancing step takes
over a branch's register pins became infinite. ``check_setup`` reports nothing for such flops,
and sign-off's ``constrained`` group passed on the placed database with the spares in. Fix
(commit b886b8b): the spare flops are left out of the register pins of each branch, and the
insertion-delay check reports them apart from other unclocked sinks.

Spare clock gates on the tree builder's leaves
----------------------------------------------

With the gates' clock pins on their branch roots, the tree builder gave the spare gates leaves of
their own and buffered every spare flop pair:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (no spares)
     - r13
   * - mean arrival at the registers after the tree (ns, estimate)
     - 2.052
     - 2.268
   * - latest arrival (ns, estimate)
     - 2.211
     - 2.460
   * - spare gates more than 150 um from their leaf buffer
     - -
     - 46 of 64 (up to 793 um)
   * - clock buffers on the spare flops' nets
     - -
     - 192

The leaves gathered four spare gates each from up to 800 um apart, the branch balancing then
delayed the other branches to match, and the flops behind the closed gates got three levels of
buffers that never switch. Fix (commit b7419ab): the spare gates' clock pins stay open through
the tree step, and ``post_cts.tcl`` hangs each on the nearest net of its branch with room for a
load (median 63 um, at most 341 um, in r14).

Spare gates losing their fixed status
-------------------------------------

The floorplan check on the final database failed:

::

   FAIL spare_3 is not fixed in place
   FAIL spare_49 is not fixed in place

Both were spare clock gates whose clock nets got antenna diodes in the repairs at global route
(``ANTENNA_29`` to ``ANTENNA_31`` beside ``spare_3_core_gate``). They kept their places, but
their status went from FIRM to PLACED, and a rerun of that stage from r13's tree database with
the gates set ``dont_touch`` gave the same. Fix (commit b7419ab): each spare cell records its
place in two properties at insertion, and the check holds every spare cell to that place
instead of to its status. The gates are still set ``dont_touch`` after the tree.

Timing
------

On sign-off's extraction the base missed by more than r12's (``build/signoff/eco_judge_base``):

::

   fail setup/func/slow_1p08V_125C: -0.56208 ns (at least 0), u_register_bridge.access_address[1]$_DFFE_PN0P_/Q to u_control_registers.access_rdata[7]$_DFFE_PN0P_/D; 53 of 21859 endpoints miss, by 7.405 ns in all
   fail hold/func/fast_1p32V_m40C: -0.004488 ns (at least 0), ...

The worst path is of the same class as r12's (register reads, r12 base -0.462 ns). The cells on
it lie where r12 placed them, within 6 um, and the path's data delay is 0.16 ns longer, while
its launch register is clocked 0.465 ns after the capture register (0.50 ns in r12). The first
ECO round then left -0.644 ns: it put a ``sg13g2_buf_2`` on ``access_address[0]`` that drives
217 fF of routed wire (0.73 ns), which its estimate had seen as short. The rounds were stopped
there, since r14's tree differs.

Not run
-------

The fill, the views, the sign-off command and the own checks were not run on r13.
