Releases
========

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
