Integration notes
=================

``pn_tracker`` is one flat hard block for the receiver ASIC. It sits against the channelizer on
its west edge and under the host register fabric on its north edge. This note gives what the top
level needs to place, power, clock and time it. Port functions and the register map are in the
interface document. The figures come from runs r11 and r12, which gave the same layout byte for
byte (``runs/r12_release_1_0_1.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1's layout with a metal-only change (error interrupt, ID version 2),
so its outline, pins, pin order, abstract and power grid are release 1.1's, and so are every
mask below Metal1 and every layer above Metal4, fill included. For the top level it differs in
these points:

- ``irq_lock`` has a second source (interface document, Interrupt). Its pin, driver and budget
  are unchanged, and so is the block's behaviour at every functional port while ERR_IRQ_ENABLE
  is 0, apart from the ID value.
- The host software must clear STATUS before it sets ERR_IRQ_ENABLE, because a CORR_CLEAR while
  pairs arrive drops pairs and sets PAIR_DROP.
- Scan chain 6 holds 1,480 flip-flops (release 1.1: 1,479), so the test program's chain 6
  patterns are one bit longer, and every position after 1,068 moves down by one. The scan view
  of release 1.2 gives the chains.
- Release 1.2's small views are in ``views/release_1_2/``, release 1.1's stay in ``views/``.
  Release 1.2's LEF has release 1.1's pins and shapes but lists VDD and VSS in the other
  order. The plain SDCs of both name the run and layout variant that their figures come from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - func
     - shift
     - notes
   * - ``clk_core``
     - west, mid-height
     - 8.33 ns
     - 40 ns
     - shared with the channelizer; insertion delay inside the block at most 3.0 ns
   * - ``clk_reg``
     - north
     - 20 ns
     - 40 ns
     - asynchronous to ``clk_core``
   * - ``rst_core_n``
     - west
     - asynchronous
     -
     - at least 16 ``clk_core`` cycles low, clocks running
   * - ``rst_reg_n``
     - north
     - asynchronous
     -
     - at least 16 ``clk_reg`` cycles low, clocks running

The two clocks must be declared asynchronous at the top. The only paths between them are the
register bridge's synchronizers and qualified buses, which the block's SDC bounds with
``set_max_delay -ignore_clock_latency`` at 8.33 ns. The top should keep those bounds when it
reads the block flat.

For balancing the chip's clock tree, ``clk_core`` reaches the block's registers 2.585 ns after
its pin at the slow corner (the latest sink, own check), and the port registers' mean arrival,
from which the port budgets count, is 2.027 ns with every port register within 0.352 ns of
it (sign-off, r11). The Liberty models carry these delays in their arcs, so a top that times
the block by its models needs no clock latency of its own for it.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``chan_*``
     - ``clk_core``
     - input delay 3.3 ns (the channelizer abuts)
   * - ``irq_lock``
     - ``clk_core``
     - output delay 4.2 ns
   * - ``reg_*``
     - ``clk_reg``
     - input and output delay 10 ns
   * - ``scan_*``, every port in shift
     - either
     - 30% of the period

Budgets count from the mean clock arrival at the block's port registers. Ports are modelled as
driven by ``sg13g2_buf_4`` and loaded with 20 fF. Every functional input goes straight to a
flip-flop next to its pin, and every functional output leaves a flip-flop next to its pin.

Constraints
-----------

``flow/constraints/pn_tracker_func.sdc`` and ``flow/constraints/pn_tracker_shift.sdc`` are the
block's constraints for the two modes. In ``shift`` both clocks run at 25 MHz with ``scan_en``
and ``test_mode`` high. Every exception in them has its reason written above it. These files
place the port budgets through the sign-off tool's helper, which finds the register nearest the
mean clock arrival at every corner and names its clock pin as the budgets' reference pin. The
top does not need that helper, because the hand-off SDCs carry the same budgets as numbers (see
Hand-off views).

Power
-----

The block's supply pins are its TopMetal1 vertical straps (VDD and VSS). Metal5 carries the
horizontal straps and Metal1 the followpins. TopMetal2 belongs to the chip grid, and the block
draws nothing on it. The block's drop analysis assumes the chip grid has TopMetal2 straps of each
net at a 75.6 um pitch over the block, feeding it where they cross the block's TopMetal1 straps
(``signoff/pn_tracker.power.toml`` lists the feed points). The chip grid must provide at least
that. The IR-drop limit of 3% per rail is the block's share, and the chip's own drop comes on
top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload (``test=workload``, 8.33 ns)
     - 50.9 mW (typical corner, sign-off)
     - r11
   * - standard-cell power idle (tones disabled, port polling) against the workload
     - 13.6% (5.906 over 43.460 mW, own check)
     - r11
   * - static IR drop, worst rail
     - 0.073% (0.87 mV on VDD, 0.80 mV on VSS)
     - r11
   * - DC current density, worst element against the technology LEF
     - 20% of its limit
     - r11

Spare cells and metal-only changes
----------------------------------

The block carries clusters of spare cells for changes that leave the base layers alone. The rule
that places them, their cell mix and their cost are in the specification (Spare cells). Every
spare is named ``spare_N_KIND``, where N numbers the cluster. Its logic inputs are on the
cluster's tie-low net (``spare_N_low``), its flop resets on the tie-high net (``spare_N_high``),
and its outputs are open. The spare flops are clocked through a spare clock gate whose enable is
on the tie-low, so they hold still until a change opens the gate.

``views/pn_tracker_spares.csv`` lists every spare cell of the layout, sorted by instance name.
``make views`` writes it from the routed database (``flow/views/spare_table.tcl``) and fails
on a database without spares or on a spare flop or clock gate whose clock reaches no port.
Sign-off's rebuilt check holds the committed copy to a fresh build. Lines that begin with ``#``
are comments.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``instance``, ``cell``
     - instance name and cell
   * - ``x_um``, ``y_um``, ``orientation``
     - lower left corner of the cell from the die's origin, and its orientation (``R0`` or ``MX``)
   * - ``clock``
     - the clock port that reaches the ``CLK`` pin of a flop or clock gate (``clk_core`` or
       ``clk_reg``), empty for other cells
   * - ``tie_nets``
     - the nets on the cell's inputs other than ``CLK``, which are the cluster's tie nets while
       the spare is unused

The table shows the spares as built. A change should start from the database, where
``scripts/find_spares.py`` lists the free spares of one kind nearest to a point or to the
driver of a net, with their Manhattan distance in um between cell centres. A kind is a cluster
member (``nand2_1``, ``core_flop``, ``reg_gate``, ``tie_low``) or a cell name. A spare counts
as free while each input other than ``CLK`` is on the tie net that insertion gave it
(``RESET_B`` on the tie-high, every other input on the tie-low) and its outputs are open. A spare
with an input moved to the other tie net counts as used. A spare clock gate's output may reach
only cells of its own cluster.

.. code-block:: console

   $ python3 scripts/find_spares.py --odb 6_final.odb --kind nand2_1 --net irq_lock --count 2
   find_spares: 2 free nand2_1 nearest to (1530.720, 1487.430) um, output2444/X
   instance cell x_um y_um distance_um
   spare_54_nand2_1 sg13g2_nand2_1 1586.880 1483.650 59.940
   spare_48_nand2_1 sg13g2_nand2_1 1400.640 1408.050 209.460

The example is from run r13's routed base database, where all 900 spares are free. An unknown
kind, a point outside the die, an unknown net or a net without a driver stops the script with
``find_spares: FAIL`` and exit status 1.

A metal-only change with spares goes as follows:

- Pick the spares with ``find_spares.py`` on the database that the change starts from.
- Clear dont_touch on each spare cell that the change uses and on its cluster's tie net.
  OpenROAD refuses to connect a pin of a dont_touch instance (ODB-0369) and to take a pin off a
  dont_touch net (ODB-1105).
- Move the used inputs from the tie net to their new drivers and connect the outputs to their
  loads. Inputs that the new function does not use stay on the tie net.
- For a new register bit, connect the flop's ``D`` and ``Q``, and give its cluster's spare clock
  gate an enable: the tie-high opens it for good, and a write strobe of the block (such as the
  CONTROL write) makes the bit a clock-gated register. The flop is clocked from a net of the
  branch that clocks the registers around it (the ``clk_core`` free branch, or one of the root
  gates ``u_gate_front``, ``u_gate_loop`` and ``u_gate_corr``), so a bit that must keep working
  while RUN is 0 has to use a cluster whose gate hangs on the free branch, and a bit that must
  stop with one of those gates a cluster on that branch. The base run's ``3_spares.rpt`` names
  each cluster's branch, and its ``4_spare_clocks.rpt`` the tree net that each spare clock gate
  hangs on. A ``reg_flop`` pair is on ``clk_reg``. ``RESET_B`` goes to a reset net of the bit's
  domain.
- Keep full scan: move the gate's ``SCE`` and the flop's ``SCE`` to a ``scan_en`` net near the
  cluster, and stitch the flop into the nearest chain of its clock (``SCD`` from a chain flop's
  ``Q``, and that flop's successor's ``SCD`` from the new flop's ``Q``). The chain grows by one,
  and the scan view changes with it.
- Route only the changed nets, with every other net's wiring held, then extract and run sign-off
  on the result as for the base layout. The router moves neighbouring wires and clock trunks
  even when they are marked fixed, so release 1.2 routes its changed nets in a scratch session
  in which every other net is special wiring, and splices their wiring into the database
  (``eco/release_1_2``, below).

Release 1.2 is such a change (``eco/release_1_2``, ``make release-1-2-layout``): ``connect.tcl``
moves the pins, ``route.py`` routes the changed nets in the scratch session, ``splice.py`` puts
their wiring into the connected DEF, and ``database.tcl`` reads it into the change's database,
which the stock final stage extracts and streams. A net that only gains pins keeps its wiring,
and the scratch session routes a branch from a via on one of its straight wires to the new
pins. A pin that moves from one net to another keeps the via by which the old net reached it
(with the first micron of the old wire where that leads to no other pin of the old net), since
among held wires the router may find no other clean access. A net that loses a pin is routed
again whole. The scratch session stops on any routing violation.

Release 1.1's spares were out of the scan chains: the clusters are inserted after the chains are
stitched, and no chain passes through a spare. An unused spare clock gate stays closed in
``shift`` too, because its test enable is on the tie-low. The scan shift check lists every spare
flop by name apart from the chains, whether it is used or not, and follows a used spare flop that
a change stitched into a chain as part of that chain. Release 1.2's ERR_IRQ_ENABLE is
``spare_48_core_flop_0``, stitched into chain 6 between
``u_control_registers.g_lock_word[2].status_word[16]`` and ``u_control_registers.lock_change[80]``,
so chain 6 holds 1,480 flip-flops.

Fill and density
----------------

The block carries its own fill on Metal1 to TopMetal1, and Activ fill where no cell lies. The
abstract covers Metal1 to TopMetal1 over the whole die, so the chip's fill does not reach into the
block, and the block has to meet the kit's density rules on its own, in every window that the chip
may lay over it. TopMetal2 is left to the chip, and its fill and density over the block are the
chip's.

``make fill`` (``flow/fill.mk``) runs ``flow/fill/fill.py`` on the eco variant's ``6_final.gds``
after the ECO rounds and writes ``build/fill/eco/pn_tracker.gds``. That file is the GDS that
sign-off reads (``files.gds``) and the GDS of the hand-off views. The database and the flow's GDS
stay as they are. The fill is drawn as plain boxes on each layer's fill datatype (22) in the top
cell, with no cell of its own, so that the GDS still holds exactly the database's cells. The kit's
``filler.py`` is not used, because it fills only inside a seal ring and places its fill as cell
instances. The script fills one layer per process (``FILL_JOBS``, four by default) and writes the
boxes in a fixed order.

.. list-table::
   :header-rows: 1

   * - layer and pass
     - fill shapes (um), largest first
     - space between fill (um)
     - space to other shapes (um)
     - kept out of
   * - Metal1, Metal3, Metal5, first pass
     - 2.0 x 5.0
     - 1.2
     - 1.0
     - the memories (Metal1 and Metal3)
   * - Metal2, Metal4, first pass
     - 5.0 x 2.0
     - 1.2
     - 1.0
     - the memories
   * - Metal1 to Metal5, second pass
     - 5.0 x 2.0, 2.0 x 5.0, 2.0 x 2.0, 1.0 x 5.0, 5.0 x 1.0, 1.0 x 2.0, 2.0 x 1.0, 1.0 x 1.0
     - 0.42
     - 0.42
     - the memories (Metal1 to Metal4)
   * - TopMetal1
     - 10.0 x 10.0, 10.0 x 5.0, 5.0 x 10.0, 5.0 x 5.0
     - 3.0
     - 3.0
     -
   * - Activ
     - 3.4 x 3.4
     - 1.0
     - 1.1
     - every cell outline

The first pass is the platform's fill shape at the platform's spacings (``fill.json``). The second
pass fills what the first left with smaller shapes at the kit's least spacings (``MFil.b`` and
``MFil.c``), so fill comes within 0.42 um of a wire only where the first shape did not fit. Each
shape is placed with KLayout's ``fill_region_multi``, which fits the pattern to each free polygon
and shifts it between rounds until nothing more fits. A few points are not obvious:

- The kit's SG13G2 Layout Rules (section 5.18, Metal(n):filler) and its extra rules deck hold
  metal fill to 1.0 um width and 0.42 um space. The kit's rule values file lists 2.0 and 0.6 um under ``MFil_a1`` and ``MFil_b``, which no deck
  checks. We follow the document, as sign-off's deck does. Activ fill keeps the values file's
  1.0 um between squares, which is above the document's 0.42 um.
- The cells' own Metal1 is read through the hierarchy, so Metal1 fill lands wherever a shape fits
  0.42 um from every cell shape. In practice that is the open interior of the filler cells between
  their supply rails (2.5 um of height) and the halos and channels. Only metal goes over a cell.
- Metal1 to Metal4 are drawn inside the memories, so their fill keeps off each memory's outline by
  the pass's spacing. Metal5 and TopMetal1 fill runs over them, as the block's Metal5 straps
  already do. The script stops if a memory has shapes above Metal4.
- TopMetal1 fill keeps 3.0 um from the supply straps (``TM1Fil.c``). The platform's 4.9 um is the
  kit's spacing to TRANS (``TM1Fil.d``), which is kept to TRANS only.
- Activ fill is placed only outside every cell's outline grown by 1.1 um, which covers the kit's
  spacing to Activ, GatPoly, Cont and NWell. A device layer over a cell would change the cell. In
  practice that leaves the memories' halos and channels and the strip between core and die edge.
- GatPoly gets no fill, because it meets its global minimum without any (21.9% against 15%).
- No fill lies within 1.0 um of the die edge, so that a chip wire that meets a pin at the edge
  keeps its spacing to the block's fill.
- Fill keeps 1.0 um, the first pass's own space, from the wires of every clock net and of every
  net on a ``func`` setup path with less than 0.5 ns of slack on sign-off's slow extraction of
  the layout without fill (``keepout_nets.tcl`` picks the nets, ``keepout_boxes.py`` reads their
  wires from the DEF). On r12's layout that is 2,875 clock nets and the nets of 248 paths, 4,277
  nets in all. Without the keep-out, grounded fill at 0.42 um took r12's worst setup path from
  +0.059 to -0.303 ns, and in r13 it slowed four clock pins past 150 ps (section Timing with the
  fill).
- The wires of the least-slack nets are also kept clear on the layers above and below. Their
  footprint goes on both neighbours, grown so that fill keeps twice the oxide between the two
  layers from it (1.00 um between Metal1 and Metal2, 1.08 um up to Metal5, 1.70 um between Metal5
  and TopMetal1, from the kit's layer stack). A plate further out sees little of the wire's
  fringe field. Clock wires keep their own layer clear only, because on both neighbours as well
  they took Metal2 to 34.00% global on r14 (limit 35%).
- The fill rounds keep every net that an earlier round kept clear, with its kind, so that a
  round's repair meets the same fill the next time (``build/fill/keepout_nets_held.txt``).
- The fill shapes float. None is tied to a supply.

The kit's LEF of both memories (``RM_IHPSG13_1P_64x64_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``) obstructs Metal1 and Metal3 over the whole outline and Metal2
over 99.7% and 99.9% of it. On Metal4 the obstruction and the supply pins (``VDD!``, ``VSS!``,
``VDDARRAY!``) together cover 91% of the outline. Metal5, TopMetal1 and TopMetal2 do not appear in
the LEF, so they are free over the memories. The kit's datasheets of the two memories state only
"Metal usage is up to M4." (section Physical Layout) and are silent on routing, fill or a keep-out
over the macro, as are the memories' Liberty, Verilog and CDL files. The memories' GDS carries
no-fill markers on Metal1 to Metal3 only. So nothing in the kit covers the memories' timing with
Metal5 and TopMetal1 fill over them.

On r12's layout, before the keep-out was added, the fill has these shapes:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes added
     - of which first pass
   * - Metal1
     - 95,009
     - 2,510
   * - Metal2
     - 159,323
     - 30,583
   * - Metal3
     - 125,836
     - 31,460
   * - Metal4
     - 182,305
     - 81,243
   * - Metal5
     - 192,032
     - 88,065
   * - TopMetal1
     - 13,417
     - 11,184 (10 x 10 um)
   * - Activ
     - 9,993
     -

Three builds on r12's layout took 415 and 453 s with four jobs and 483 s with three, with at
most 3.9 GB over the five processes (sampled every 2 s), and gave the same bytes. The second pass takes most of the time,
about 30 s for each shape on each metal layer.

Density
~~~~~~~

The kit's density rules are judged on the whole die (3.761 mm2) and on windows of 800 x 800 um at
a 400 um step, with one more row and column flush with the top and right edges (18 windows on
this die). ``make fill-density`` measures each layer as the kit's deck counts it (drawn and fill
shapes, less slits) with ``flow/fill/density.py``, before and after fill, runs the kit's density
deck (``run_drc.py --density_only``) on the filled GDS, and runs the window check described below
on the filled GDS. The target fails when the deck lists any rule but TM2.c, when our table of
the filled GDS misses any rule but TM2.c, or when a window misses, and ``make signoff`` and
``make release-1-2`` run it. The design work below was done on r12's layout. The same commands on run
r14's layout with spares (``eco_2``, the fill with its keep-out, 743,355 shapes in 306 s with four
jobs) gave:

.. list-table::
   :header-rows: 1

   * - layer
     - global (%)
     - least window at any offset (%)
     - kit's limits (%)
   * - Activ
     - 36.07
     - 34.45
     - 35 global, 25 windows
   * - GatPoly
     - 21.78
     - 18.23 (deck's windows)
     - 15 global
   * - Metal1
     - 47.19
     - 43.54
     - 35 global, 25 windows
   * - Metal2
     - 36.21
     - 29.03
     - 35 global, 25 windows
   * - Metal3
     - 37.92
     - 30.60
     - 35 global, 25 windows
   * - Metal4
     - 49.56
     - 46.68
     - 35 global, 25 windows
   * - Metal5
     - 52.18
     - 46.91
     - 35 global, 25 windows
   * - TopMetal1
     - 43.10
     - 37.46 (deck's windows)
     - 25 global

The kit's deck flags TM2.c alone, the chip's layer, and the window check passes on every layer
(12,284 windows each). The least margin is Metal2's, 1.21 points globally. Sign-off's drc and
lvs were not run on r14's filled GDS; on r12's layout with the second design they passed.

The first fill design (the platform's shapes alone, on one grid over the die, with Activ and
GatPoly rows taking turns) missed twelve rules on r12's layout. The least window of each layer lay
here:

.. list-table::
   :header-rows: 1

   * - rules missed
     - least window (um, lower left)
     - density (%)
     - memory in the window (%)
     - what lies there
   * - AFil.g
     - 1200, 0
     - 33.68
     - 31.6
     - logic and both memory types
   * - M1.j
     - 800, 0
     - 25.42
     - 22.7
     - logic and three 64 x 64 memories
   * - M2.j, M2Fil.h
     - 0, 400
     - 14.22
     - 1.4
     - logic at the west edge
   * - M3.j, M3Fil.h
     - 0, 400
     - 18.61
     - 1.4
     - logic at the west edge
   * - M4.j, M4Fil.h
     - 0, 400
     - 19.57
     - 1.4
     - logic at the west edge
   * - M5.j, M5Fil.h
     - 400, 400
     - 20.10
     - 17.6
     - logic and two 64 x 64 memories
   * - TM1.c
     - 1200, 400
     - 20.96
     - 30.3
     - logic and both memory types
   * - TM2.c
     - every window
     - 0.00
     -
     - the chip's layer

AFil.g, M1.j and TM1.c are global rules, so the window only shows where the layer is thinnest.
The memories themselves are dense enough on every layer they draw. Their own density with no fill
(read from the kit's SRAM GDS) is:

.. list-table::
   :header-rows: 1

   * - layer
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (%)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (%)
   * - Activ
     - 40.86
     - 35.08
   * - GatPoly
     - 18.85
     - 20.27
   * - Metal1
     - 40.45
     - 38.41
   * - Metal2
     - 35.03
     - 38.04
   * - Metal3
     - 38.53
     - 41.35
   * - Metal4
     - 46.19
     - 47.86
   * - Metal5, TopMetal1
     - 0.00
     - 0.00

So no rule was missed because of a memory. The logic was the thin part, where the first design
left every gap narrower than about 4 um between wires empty, and the first design reached at most
50% of open area.

The second design (the tables above) gives these figures on r12's layout, each reading before
fill, then with the first design, then with the second:

.. list-table::
   :header-rows: 1

   * - layer
     - rules
     - limits (%)
     - global (%)
     - least window (%)
     - greatest window (%)
     - missed, first design
     - missed, second design
   * - Activ
     - AFil.g, g1, g2, g3
     - 35 to 55, windows 25 to 65
     - 32.89, 34.61, 35.96
     - 31.58, 33.68, 34.70
     - 36.73, 37.20, 39.04
     - AFil.g
     - none
   * - GatPoly
     - GFil.g
     - 15 or more
     - 21.90, 22.98, 21.90
     - 18.31, 20.02, 18.31
     - 25.35, 25.70, 25.35
     - none
     - none
   * - Metal1
     - M1.j, k, M1Fil.h, k
     - 35 to 60, windows 25 to 75
     - 27.85, 28.51, 47.31
     - 24.72, 25.42, 43.70
     - 31.99, 31.99, 50.21
     - M1.j
     - none
   * - Metal2
     - M2.j, k, M2Fil.h, k
     - 35 to 60, windows 25 to 75
     - 15.85, 23.04, 37.61
     - 9.07, 14.22, 31.70
     - 22.98, 26.54, 40.24
     - M2.j, M2Fil.h
     - none
   * - Metal3
     - M3.j, k, M3Fil.h, k
     - 35 to 60, windows 25 to 75
     - 19.43, 26.52, 39.47
     - 11.53, 18.61, 33.84
     - 26.51, 30.04, 41.04
     - M3.j, M3Fil.h
     - none
   * - Metal4
     - M4.j, k, M4Fil.h, k
     - 35 to 60, windows 25 to 75
     - 13.45, 32.31, 50.18
     - 2.72, 19.57, 48.52
     - 23.53, 37.50, 51.33
     - M4.j, M4Fil.h
     - none
   * - Metal5
     - M5.j, k, M5Fil.h, k
     - 35 to 60, windows 25 to 75
     - 11.92, 26.84, 52.63
     - 7.52, 20.10, 48.20
     - 17.02, 29.36, 54.91
     - M5.j, M5Fil.h
     - none
   * - TopMetal1
     - TM1.c, d
     - 25 to 70
     - 9.61, 24.04, 42.16
     - 5.79, 20.96, 35.72
     - 16.61, 25.55, 46.64
     - TM1.c
     - none
   * - TopMetal2
     - TM2.c, d
     - 25 to 70
     - 0.00, 0.00, 0.00
     - 0.00, 0.00, 0.00
     - 0.00, 0.00, 0.00
     - TM2.c
     - TM2.c (the chip's layer)

Window limits apply to Activ and to Metal1 to Metal5 only, and GatPoly, TopMetal1 and
TopMetal2 have a global rule alone. GatPoly reads the same before fill and with the second design,
which adds none. The kit's deck on the second design's GDS flags TM2.c alone (401 s on two
threads), where it flagged twelve rules with the first design. ``density.py`` took 270 s on the
GDS without fill and 314 s on the filled GDS, on one thread each, and its figures for the deck's
windows equal those of the window check below. Every rule of the kit on Activ, GatPoly, Metal1 to
Metal5 and TopMetal1 is met with a margin of at least 0.96 points (AFil.g, 35.96% against 35%), so
no rule had to be listed as a limit.

The keep-out along the clock nets and the nets of least slack costs Metal2 and Metal3 density
where those nets are dense. We built the second design on r12's layout with three keep-outs and
took the 1.0 um one (``build/fill/trial_k1``, ``make fill-density`` and ``make fill-timing``):

.. list-table::
   :header-rows: 1

   * - keep-out
     - Metal2 global (%)
     - Metal2 least window, any offset (%)
     - Metal3 global (%)
     - kit's deck flags
     - ``func`` slow setup with fill (ns)
   * - none (0.42 um to every wire)
     - 37.61
     - 31.21
     - 39.47
     - TM2.c
     - -0.303
   * - 1.0 um
     - 36.46
     - 29.28
     - 38.15
     - TM2.c
     - -0.132
   * - 2.0 um
     - 34.32
     - 25.66
     - 36.72
     - TM2.c, M2.j
     - -0.081

With the 1.0 um keep-out every other figure of the table above changes by less than 1.5 points
and every rule but TopMetal2's is still met (Activ 35.96%, Metal1 47.31%, Metal4 49.74%, Metal5
52.26%, TopMetal1 42.16% global). The timing left after the keep-out lies on paths of weak
buffers driving long wires (``u_loop_engine.gain_tone[3]`` to
``u_gain_table.group_word[244]``: +0.094 ns without fill, its wire capacitance 5% higher with
it), which the fill rounds repair by sizing.

Because fill close to wires adds the most coupling, we also tried the second pass at the first
pass's 1.0 um from other shapes (``fill.py --second-to-wire-um 1.0``). On r12's layout Metal1,
Metal4 and Metal5 still reach 37.43, 45.65 and 45.71% globally, but Metal2 and Metal3 fall to
30.63 and 33.11% and miss their windows in 2,564 and 583 places (least 21.37 and 23.80%, both
at the west edge). The 0.42 um spacing is therefore needed on Metal2 and Metal3 at least.

Windows at any offset
~~~~~~~~~~~~~~~~~~~~~

The kit's deck places its windows from the GDS's lower left corner, but in the chip the windows
fall over the block at any offset, and the chip's fill cannot enter the block. ``make fill-density``
therefore runs ``flow/fill/window_density.py`` on the filled GDS. It holds every 800 x 800 um
window that lies wholly inside the die, at a step of 20 um or less in x and y, to the kit's window
limits for Activ (AFil.g2, g3) and Metal1 to Metal5 (MxFil.h, k), read from the same rule values
file as the deck. Each layer's area is summed on a grid of tiles by KLayout's tiling processor,
and the windows are summed from that grid by a summed-area table. Each 20 um tile is split where
the same lattice taken from the top right corner crosses it, so windows flush with the right and
top edges are included, and the deck's own 18 windows are among those measured. The check fails,
naming the layer and the least window, when a window misses a limit, and it also fails when it
cannot read the GDS or the rule values, when a layer has no drawn shapes, or when the tiles do not
add up.

On r12's layout with the second design it measures 12,284 windows per layer (39 s on four
threads):

.. list-table::
   :header-rows: 1

   * - layer
     - limits (%)
     - least window (%)
     - at (um, lower left)
     - greatest window (%)
     - at (um, lower left)
   * - Activ
     - 25 to 65
     - 34.33
     - 1644.64, 378.46
     - 39.85
     - 800.00, 500.00
   * - Metal1
     - 25 to 75
     - 43.69
     - 1644.64, 720.00
     - 50.50
     - 844.64, 0.00
   * - Metal2
     - 25 to 75
     - 31.21
     - 144.64, 340.00
     - 40.41
     - 860.00, 0.00
   * - Metal3
     - 25 to 75
     - 32.91
     - 184.64, 360.00
     - 41.24
     - 860.00, 0.00
   * - Metal4
     - 25 to 75
     - 47.39
     - 864.64, 520.00
     - 51.38
     - 1640.00, 218.46
   * - Metal5
     - 25 to 75
     - 47.40
     - 780.00, 660.00
     - 55.01
     - 1640.00, 20.00

Over the deck's 18 windows the same script gives the deck's own least and greatest figures.
The least windows at an offset lie up to 1.1 points (Metal4) below the least of the deck's
windows, so a block that passes on the deck's grid alone can still miss in the chip. With the
second design every layer keeps at least 6 points of margin at any offset.

We ran the check on bad inputs from r12's layout, with the target's command (``build/fill/bad``):

.. list-table::
   :header-rows: 1

   * - input
     - exit status
     - what it reported
   * - ``6_final.gds``, no fill
     - 1
     - Metal1 misses in 11 windows (least 24.71% at 860, 0), Metal2 to Metal5 in most or all
       windows (least 9.07, 11.53, 2.72 and 7.52%)
   * - the filled GDS with its Metal2 fill deleted
     - 1
     - Metal2 alone misses, in all 12,284 windows (least 9.07% at 0, 738.46)
   * - a GDS path that does not exist
     - 2
     - the file cannot be read
   * - a rule values file without the window keys
     - 1
     - each of the six layers, with the missing keys

Sign-off's density check (``[decks] density``) stays off, because the deck cannot leave out
TM2.c, the global minimum on TopMetal2. That layer is empty in the block, since it belongs to the
chip's grid, and the chip's fill meets TM2.c. Every other density rule of the kit is held by
``make fill-density`` as above. ``make fill-density-fault`` runs its three checks on the
unfilled GDS, and each must fail and name a missed rule.

Sign-off on the filled GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``drc`` and ``lvs`` groups read the filled GDS. Both passed on r11's layout with its
fill (``build/signoff/fill_decks``, run with ``results`` and ``base`` set to r11's variants):

.. list-table::
   :header-rows: 1

   * - group
     - items
     - result
     - time (3 threads)
   * - ``drc``
     - ``gds/wires``, ``gds/cells``, ``deck`` (862 KLayout rules, the kit's fill rules among
       them)
     - pass, no marker
     - 2,754 s
   * - ``lvs``
     - ``gds/wires``, ``gds/cells``, ``gds/macros``, both memories' edges, ``opens``,
       ``shorts``, ``cell_pins``, ``ports``, ``devices``, ``top/pn_tracker``
     - pass (189,382 instances, 65,740 nets, 178 ports)
     - 1,074 s

The memories are the kit's black boxes and are not checked inside. Density was not part of
this run.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

Sign-off reads the database (``files.odb``) for its layout and deck groups and holds the GDS's
drawn shapes to it, so the database stays without fill and the fill lives in the GDS alone. Its
timing groups extract the same database. We tried the two forms in which the database can hold
the fill, on copies of r12's database with the 194,073 metal fill boxes of r12's filled GDS:

- As ``dbFill`` shapes, the fill reaches sign-off's layout but not its extraction. The SPEFs of
  all three corners equal those of r12's sign-off below the ``*DATE`` line (488,447 wires,
  606,688 coupling capacitors), and so does every slack.
- As the wiring of a grounded special net (``FILL_GROUND``), the fill is extracted (682,520
  wires, 590,084 coupling capacitors). Sign-off's ``lvs`` then finds the 194,073 shapes missing
  from the GDS's drawn layers, where fill datatype 22 does not count, and its ``placement``
  check fails on two memories (DPL-0010, blocked layers).

So sign-off times the fill on a copy of the database that holds it as a grounded net, and judges
everything else on the database without fill. ``make fill-timing`` (``flow/fill.mk``) lists the
filled GDS's metal fill (``fill_boxes.py``), adds it to a copy of the final database
(``fill_database.tcl``, ``fill_net.tcl``) and runs sign-off's timing groups on that copy: setup
and hold in both modes at the slow, typical and fast corners, with sign-off's own extraction,
derates and checks. The main sign-off run gives the same figures without fill. The fill floats
in silicon. A grounded shape adds at least as much capacitance as the same shape floating, so
the timing with fill bounds the fill's effect on delay through capacitance from above.

``make fill-rounds`` orders the last steps of ``make signoff``. The fill is drawn on the final
routing after the last ECO round, and timed. Where the timing with fill misses, a round starts
from the final variant with sign-off's extraction of the filled copy, repairs and reroutes the
database without fill, and the fill is drawn again on the new routing. Only the timing with the
final fill counts. The order of rounds and fill is written to ``build/signoff/fill_rounds.txt``.

On r12's layout with its first fill the figures were (sign-off's timing group on the copy with
fill, and r12's sign-off without):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup without fill (ns)
     - setup with fill (ns)
     - hold without fill (ns)
     - hold with fill (ns)
   * - ``func``
     - slow
     - +0.0592
     - +0.0299
     - +0.0773
     - +0.0764
   * - ``func``
     - typical
     - +3.2106
     - +3.2093
     - +0.0419
     - +0.0402
   * - ``func``
     - fast
     - +3.4335
     - +3.4330
     - +0.0158
     - +0.0150
   * - ``shift``
     - slow
     - +3.1814
     - +3.1551
     - +0.0773
     - +0.0765
   * - ``shift``
     - typical
     - +5.1899
     - +5.1745
     - +0.0419
     - +0.0402
   * - ``shift``
     - fast
     - +6.3476
     - +6.3385
     - +0.0158
     - +0.0151

Every slack stays positive with the fill, and every one is lower with it, hold included,
because the clock trees take the fill as well as the data paths. The worst setup path
(``u_correlator.previous[33]`` to ``u_correlator.acc_write_data[85]``, ``func``, slow) keeps
0.030 ns of its 0.059 ns. The fill adds 16.0 pF to the 663.5 pF of wire capacitance (2.4%,
nominal), at most 0.062 pF on one net (``test_mode``). The bound does not cover a change in
coupling between signal nets through floating fill (the extraction with fill holds fewer coupling
capacitors than the one without), nor the memories' own timing, whose models know nothing of the
Metal5 and TopMetal1 fill over them.

The hand-off views carry both extractions. A flat chip analysis reads the fill SPEF for setup
and times hold with both SPEFs, and the top's timing models bound both checks (section
Parasitics under Hand-off views).

The second fill design lies closer to the wires and adds far more. On r14's layout, with the
keep-out, ``make fill-rounds`` gave (``runs/r14_spares_layout.rst``):

.. list-table::
   :header-rows: 1

   * - variant
     - without fill: setup, hold (ns)
     - with fill: setup, hold (ns)
     - clock pins over 150 ps with fill (typical)
   * - ``eco_2`` (last round without fill)
     - +0.008, +0.048
     - -0.258, +0.044
     - 1
   * - ``eco_3`` (first fill round)
     - +0.061, +0.046
     - -0.058, +0.048
     - 1
   * - ``eco_4`` (second fill round)
     - +0.093, +0.007
     - -0.066, +0.047
     - 1

Timing with the fill did not close on r14: one endpoint (``u_correlator.previous[33]`` to
``u_correlator.acc_write_data[89]``, -0.066 ns) and one clock pin stayed over their limits after
two fill rounds. The nets of that path were in the keep-out, so the fill that still loaded them
lay on the layers above and below. The second round's repair had also read +0.040 ns on the old
fill, which the new fill, drawn with a new net selection, did not keep (a shift of 0.106 ns). The
ECO's setup margin of 0.15 ns covers that shift once the rounds hold their nets.

With the keep-out on the layers above and below for the least-slack nets, and nothing else
changed, the fill on r14's ``eco_4`` (sign-off's timing groups on the filled copy, r14 trial in
``runs/r14_spares_layout.rst``) gives:

.. list-table::
   :header-rows: 1

   * - fill on ``eco_4``
     - setup, ``func`` slow (ns)
     - hold, worst of both modes and three corners (ns)
     - ``shift`` setup, slow (ns)
     - Metal2 global density
   * - none
     - +0.093
     - +0.007 (fast)
     - +6.629
     - 15.93%
   * - keep-out on the wires' own layer (r14's rounds)
     - -0.066
     - +0.047
     - +6.553
     - 36.21% (on ``eco_2``)
   * - own layer and, for the least-slack nets, both neighbours
     - +0.049
     - +0.044
     - +6.558
     - 35.60%

The fill costs hold nothing that matters and shift setup 0.07 ns of 6.6 ns, because it delays
data paths at least as much as the capturing clocks. So the keep-out picks its nets from ``func``
setup at the slow corner alone, and neither ``shift`` nor hold needs nets of its own.

The clock pin over its limit, ``u_control_registers.tone_enable_shadow[28]/CLK``, is a fault of
the tree and not of the fill. It reads 153.48 ps at the typical corner on r14's ``eco_4`` without
fill (sign-off's clocks group) and 163.06 ps with either fill. Its leaf net
(``clknet_3_5__leaf__088774_``) drives three registers beside its buffer and this one 110 um
away on the far side of ``state_bank0_0``, so the leaf wire crosses the memory row. No spare
clock gate hangs on that net. The flow now gives such sinks a leaf buffer of their own on the
near side (``post_cts.tcl``, LEAVES ACROSS A MACRO). The fill rounds repair data paths only, so a
clock pin must meet its limit from the tree.

Release 1.1's layout (run r15, ``runs/r15_release_run.rst``) closes with the fill. Its fill rounds
gave:

.. list-table::
   :header-rows: 1

   * - variant
     - without fill: setup, hold (ns)
     - with fill: setup, hold (ns)
   * - ``eco_2`` (last round without fill)
     - +0.026, +0.051
     - -0.007, +0.044
   * - ``eco_4`` (first fill round)
     - -0.015, +0.052
     - -0.031, +0.050
   * - ``eco_5`` (second fill round, released)
     - +0.034, +0.052
     - +0.019, +0.050

On ``eco_5`` the fill costs setup 0.015 ns (``func``, slow), against 0.16 ns on r14's rounds
before the keep-out above and below. Every clock pin stays under 84.4 ps (typical) with the
fill and the port-register skew is 0.314 ns. The accumulate path of the correlator closes with
useful skew: the ECO clocks 15 of its write registers 0.10 to 0.24 ns later than their leaves,
and one register read register (``u_control_registers.access_rdata[28]``) 0.10 ns later, where
their hold (0.067 ns left at the least, on the ECO's timing) and the setup of the paths that they
launch (over 5.5 ns) allow it. None of them is a port register, so no port's budget changes, and
the views carry the later clocks.

Repeatable GDS
~~~~~~~~~~~~~~

The flow's ``6_final.gds`` carries the time of its writing in its library and structure headers
(r11's shows 2026-12-25 03:51:35), so no two flow runs give the same bytes. ``fill.py`` writes its
GDS without timestamps and in a fixed order, so the same ``6_final.gds`` always gives the same
filled GDS. Two builds from r11's layout gave the same SHA-256 sum:

``7b03d754f4f3d7ecc67fd366cea7a5d61198572c5103b6812152d2dbc2135467``

A build takes about 950 to 1,010 s on one thread and 1.2 GB.

Floorplan and pins
------------------

The die is 2444.64 by 1538.46 um (3.761 mm2) and the core 2424.48 by 1515.78 um, inset
10.08 um on the east and west edges and 11.34 um on the north and south edges. The outline
was fixed at RTL freeze and is a locked limit. The correlator's four 512x64 memories form the
east column, and the six 64x64 state memories the middle column. Each memory keeps 20 um free
of cells along its pin edge and 10 um along its other edges, and soft blockages of 20 um cover
the channel mouths. None of these reaches the die edge, so the top level needs no keep-out of
its own beyond its usual spacing to the block's pins.

The pin order is in ``flow/pin_order.cfg``: channel A samples in the upper half of the west
edge and channel B in the lower half, ``clk_core`` at mid-height of the west edge, the register
port and ``irq_lock`` on the north edge above the middle column, and scan and test pins on the
south edge under the west strip. ``views/pn_tracker_pins.csv`` gives every pin's edge, layer and
position as placed. Routing uses Metal1 to TopMetal1, and the LEF abstract obstructs those layers
over the whole die except at the pins.

The memories' BIST ports are tied inactive inside their wrappers (``A_BIST_EN``, ``A_BIST_CLK``
and the BIST address, data, mask and enables at 0), ``A_DLY`` is tied to 1 as the memory's
datasheet asks, and ``A_BM`` is held at all ones because whole words are always written. The
memories have no test access from the block's ports, and they are not in the scan chains.

Scan
----

Eight chains are stitched by location after placement (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain 7 holds the ``clk_reg`` flip-flops and chains 0 to 6 share the ``clk_core`` flip-flops
evenly. Every chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset, and
none ends on a synchronizer's first stage. In ``shift``, ``test_mode`` bypasses both reset
synchronizers and ``scan_en`` opens every clock gate through its test enable. The chain order of
a given layout is in its final netlist (the ``SCD`` connections).

Differences from the sky130 part
--------------------------------

The function, ports, registers and cycle behavior are those of the sky130 part, and the
testbench gives identical output on both builds. What changes at the boundary is the clock and
the budgets that this build is signed off against (120 MHz, the port budgets above). Inside, the
loop state moved from 1RW+1R macros to two banks of single-port macros with a bank rule, and each
correlator memory is one 512x64 macro where the sky130 part used two 32x512 halves. The port
table (``doc/port_table.rst``) lists each sky130 macro and clock cell with its replacement and
the instance, flip-flop, gated-flip-flop and macro-area figures of both syntheses.

Hand-off views
--------------

``make views`` writes the views of one routed variant (``VIEWS_VARIANT``, default ``eco``, the
post-route ECO) to ``build/views/VARIANT``. ``make views-commit`` copies the small ones into
``views/`` of the repository, and sign-off's rebuilt check holds the committed copies to a fresh
build of the ``eco`` variant (Liberty figures within 1% or 0.5 ps, every other file exactly).
Each committed view says in its first line that ``make views`` made it, with which script and
from which variant, and names the variant that ``eco`` links to. In runs r11 and r12, whose
databases are the same byte for byte, ``eco`` links to ``eco_2``. The committed views of release
1.0.1 come from ``make views`` in r12, and the figures in this section that name r11's layout
come from builds on r11's database, which r12 repeated with equal results and sums.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - ``pn_tracker.gds``
     - the layout with its filler cells and fill
     - no
   * - ``pn_tracker.lef``
     - abstract: pins on their placed layers, cover on Metal1 to TopMetal1
     - yes
   * - ``pn_tracker_MODE_CORNER.lib``, ``pn_tracker_MODE_CORNER_early.lib``
     - late and early timing models for ``func`` and ``shift`` at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - yes
   * - ``pn_tracker.v``
     - final netlist with the antenna diodes but without other physical cells and supply pins
     - no
   * - ``pn_tracker.pg.v``
     - final netlist with every cell (fill, decap, antenna diodes) and supply pins, for LVS
     - no
   * - ``pn_tracker_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at maximum, nominal and minimum capacitance
     - no
   * - ``pn_tracker_slow_fill.spef``, ``_typ_fill.spef``, ``_fast_fill.spef``
     - the same with the metal fill as a grounded net
     - no
   * - ``pn_tracker_MODE_CORNER.sdc``
     - constraints of one mode at one corner, with the port budgets as numbers
     - yes
   * - ``pn_tracker_pins.csv``
     - pin table
     - yes
   * - ``pn_tracker_scan.csv``
     - scan chain definition
     - yes
   * - ``views.txt``
     - variant, commit, filler cell and fill shape counts, and each file's size and SHA-256 sum
     - no

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the filled layout of ``make fill`` (section Fill and density), which is the flow's
``6_final.gds`` with metal, Activ and GatPoly fill added in the top cell. It carries the filler
cells (``sg13g2_fill_1`` to ``_8``) as well, 124,237 of them on r11's layout.

The abstract keeps ``write_abstract_lef``'s pins and macro header, and we draw its obstructions
ourselves. The tool blocks only the bounding box of the block's shapes, which left the 10.08 um
strip between core and die open on the east edge, and it laid the blockage over the pins. Every
layer from Metal1 to TopMetal1 is now covered over the whole outline (2444.64 x 1538.46 um),
with each pin shape cut out and bloated by its layer's minimum spacing, so that the top reaches
the edge pins from outside and the supply straps from TopMetal2. TopMetal2 and the via layers
carry no obstruction. Signal pins are on Metal3 (west edge) and Metal2 (north and south edges),
and the supply pins are the 64 TopMetal1 straps.

Timing models
~~~~~~~~~~~~~

Each mode and corner has two Liberty models of the block. They carry the block's sign-off
timing with its on-chip variation, that is the 5% early and late derates on cells and nets that
the mode's SDC sets:

- ``pn_tracker_MODE_CORNER.lib`` is the late model, for max analysis. Its clock-to-output
  tables give the latest arrival.
- ``pn_tracker_MODE_CORNER_early.lib`` is the early model, for min analysis. Its
  clock-to-output tables give the earliest arrival.

Both models are built from two extractions of the block, the plain SPEF of the corner and the
fill SPEF (section Parasitics), which bound the fill's effect from below and above. Each table
point takes the bounding figure of the two:

.. list-table::
   :header-rows: 1

   * - arcs
     - late model
     - early model
   * - setup and hold
     - greater requirement
     - greater requirement
   * - clock to output
     - later arrival
     - earlier arrival
   * - ``max_clock_tree_path``, ``min_clock_tree_path``
     - longer maximum, shorter minimum
     - longer maximum, shorter minimum
   * - pin capacitance (holds the port net)
     - greater
     - smaller

Hold is checked in the early analysis, and the data that may change earliest is bounded by the
greater hold requirement, so both models hold the same setup and hold arcs. These already contain
the derated data and clock paths inside the block.

The fill moves the boundary figures by more than the models' tolerance. At the signed-off slews
and 20 fF on r12's layout, the fill SPEF raises the setup requirement of ``chan_a_q[4]`` by
40.4 ps at slow, lowers its hold requirement by 35.1 ps and delays the clock to output of
``reg_rdata[6]`` by 22.3 ps. The scan ports move most (``scan_in[1]`` setup by 102.3 ps,
``scan_out[7]`` by 111.4 ps), and the fast corner sees about a third of each.

A top reads the pair of each corner as the minimum and maximum library, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -max views/pn_tracker_func_slow_1p08V_125C.lib
   read_liberty -min views/pn_tracker_func_slow_1p08V_125C_early.lib

or with ``define_scene -liberty_max ... -liberty_min ...``. A top that reads only the late model
times hold against the latest clock-to-output, which is optimistic. We also tried one library
with two clock-to-output arcs per output, the early one with ``min_delay_flag``. OpenSTA does
not read that attribute and times both analyses with the first of the two arcs, so the pair of
files is the form that works.

The top must not derate the block's arcs a second time. Its own derates belong on its cells and
nets, and the block instance gets 1.0, for example
``set_timing_derate -early 1.0 -cell_delay [get_cells u_block]`` and the same with ``-late``.
Setup and hold arcs are checks, which ``-cell_delay`` leaves alone.

The tables span what the top's drivers and loads can give:

.. list-table::
   :header-rows: 1

   * - arcs
     - table index
     - reason
   * - setup and hold, over the data pin's slew (``constrained_pin_transition``)
     - 0.0186, 0.0966, 0.174, 0.3294, 0.6408, 1.263 and 2.5074 ns
     - the slew axis of the kit's cell delay tables. 2.5074 ns is the kit's
       ``default_max_transition``, the largest slew that a kit cell may drive into a block input
   * - clock to output of ``irq_lock``, ``reg_ack`` and ``reg_rdata``, over the load
       (``total_output_net_capacitance``)
     - 0.001 to 0.3 pF, seven points
     - the load axis of the output's driver (``sg13g2_buf_1``), which ends at its
       ``max_capacitance``
   * - clock to output of ``scan_out``
     - 0.001 to 0.6 pF, seven points
     - the same for ``sg13g2_buf_2``

The load of a clock-to-output table counts the pin's own capacitance, as OpenSTA does. The
tables do not vary with the clock's slew, which stays at the signed-off slew of the clock port's
``sg13g2_buf_4`` (58 ps on ``clk_core`` at the slow corner). The clock pins carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, scaled by the early and late derate.
The top must time the block's clocks propagated, or the block's own insertion delay is taken off
every arc.

The models are made in an OpenROAD session of each mode and corner that has only its own corner
loaded, because with several corners loaded the fast model gets the slow clock-to-output. The
session reads the routed database, the SPEF of its corner and a copy of the mode's SDC that the
make target writes into ``build/views/VARIANT/model``:

- ``set_driving_cell`` is left out of the copy, because ``write_timing_model`` counts an
  input's driving cell into every arc, the clock pins' included, and the top adds its own
  drivers. Each input gets instead the slew that its ``sg13g2_buf_4`` gives at the pin in the
  signed-off SDC, taken in a session of its own.
- ``set_load`` is left out too. The tool sets the output loads aside while it writes, but the
  parasitics reduced with them stay in force, and the output tables then count the load twice.
- ``write_timing_model`` sets the SDC's derates aside and writes scalar checks at the slews in
  force. It therefore runs once with every data input at each slew of the table index, and once
  at the signed-off slews for the clock-to-output tables and the other arcs.
- The session then times each input's setup and hold at the signed-off slews, with and without
  the derates, and each output's earliest and latest arrival with the derates, without load and
  at each load of its table.

Every session runs once on the plain SPEF and once on the fill SPEF of its corner, each with
the input slews of its own SPEF. ``flow/views/liberty_tables.py`` builds the two models from
these, first for each extraction and then merged point by point as above. Each setup and hold table
is moved by the derates' effect at the signed-off slew, and its change along the slew is scaled
by 1.05 (setup) or 0.95 (hold), since that change is delay of the input's data path. Each
clock-to-output table is moved to the derated arrival at each of its loads. The written table
alone was 25 to 60 ps late at 0.3 pF on r11's layout (``func``, slow), because it takes the
driver's lumped load and misses the shielding by the port net's resistance. With the move
interpolated between no load and the greatest load only, the figures at 20 fF were still up to
28 ps late at fast. The supplies,
which the tool writes as plain inputs, become ``pg_pin`` groups on a voltage map.

The setup and hold arcs of ``rst_core_n`` and ``rst_reg_n`` are made the same way but are not
compared by the check below, and neither are the models at the typical corner.

``make liberty-top`` shows a top reading the models as described. A plain ``sta`` session reads
the kit's cell library and the ``func`` model pair of the corner, links a top with one instance
of the block, sets the top's own 5% derates and 1.0 on the instance, and times the setup and hold
of ``chan_a_i[0]`` and the clock-to-output of ``irq_lock`` at every slew and load of the
reference below. On r11's layout the top's figures agree with the block's derated timing within
0.8 ps at slow and 0.4 ps at fast, the earliest clock-to-output coming from the early model
(28 figures at each corner). With the models of both extractions on r12's layout, held to the
bounding figures of the two, the agreement is the same (0.8 ps at slow, 0.4 ps at fast). The
target reports the figures and sets no limit of its own.

Parasitics
~~~~~~~~~~

The platform has one nominal rule set. Sign-off times the slow corner with maximum and the fast
corner with minimum RC, and its SPEFs carry the nominal extraction with the
capacitance scaled by 1.12 and 0.88 and the resistance unchanged. The slow and fast SPEFs are
made the same way, with ``adjust_rc`` on every ground and coupling capacitance of one nominal
extraction. The typical SPEF equals the flow's ``6_final.spef`` (663.5 pF of wire capacitance
on r11's layout), and below its header lines it equals sign-off's own typical extraction of r11
byte for byte. These plain SPEFs carry no fill.

``write_spef`` puts the time of writing into the ``*DATE`` line. We replace it with the Unix
epoch in the tool's own format (``*DATE "00:00:00 Thursday January 01, 1970"``), so one database
always gives the same SPEF bytes and the same sums in ``views.txt``. Two extractions of r11's
database in a row gave identical files at all three corners:

.. list-table::
   :header-rows: 1

   * - SPEF
     - SHA-256 of both extractions
   * - ``pn_tracker_slow.spef``
     - ``beaf000b433bd08628d8fc6083a67ef1feea8a854e8dfed259607ab061d80470``
   * - ``pn_tracker_typ.spef``
     - ``bc60c9c2afdcfb9a96a0c7209810b5cde2af70d4349a557be42d8798f7ad4a38``
   * - ``pn_tracker_fast.spef``
     - ``f3a97ec3be0e073d8d3a7c57c9260be8058c1a948c5684fe3dbc614510af4dc7``

Apart from the ``*DATE`` line, these files are also byte for byte those of r11's own views.

The fill SPEFs (``pn_tracker_slow_fill.spef``, ``_typ_fill.spef`` and ``_fast_fill.spef``) are the
same extraction with the metal fill of ``pn_tracker.gds`` added to the database as the wires of
a grounded special net (``FILL_GROUND``), as ``make fill-timing`` adds it. The net
has no pins and is not written to the SPEF, so each signal net carries its capacitance to the
fill as capacitance to ground. The fill is floating in silicon, and a grounded shape adds at
least as much capacitance as the same shape floating, so the plain SPEF is the lower and the
fill SPEF the upper bound of each net's capacitance (r12's layout):

.. list-table::
   :header-rows: 1

   * - corner
     - wire capacitance, plain SPEF (pF)
     - wire capacitance, fill SPEF (pF)
   * - slow
     - 743.1
     - 761.1
   * - typical
     - 663.5
     - 679.5
   * - fast
     - 583.9
     - 598.0

A flat chip analysis reads the two SPEFs as follows:

.. list-table::
   :header-rows: 1

   * - check
     - SPEF of the block
     - reason
   * - setup (max analysis)
     - fill SPEF
     - on r12's layout every setup slack of the block is lower with the fill. A chip path whose
       capture clock in the block gains more from the fill than its data is bounded only by
       timing both, as for hold.
   * - hold (min analysis)
     - both, in one run each, and the smaller slack counts
     - the fill slows the clock trees as well as the data, and on r12's layout every hold slack
       of the block is lower with the fill (section Coupling to the fill)

A top that uses the timing models needs no choice, since the models already bound both.

The fill SPEFs are written with the same fixed ``*DATE`` line. A second extraction of r12's
database with its fill gave the same bytes at slow (SHA-256
``0638587baf5a91d45aaa5eeceea1bc3b9781262bc7d8f1c9fe5cfc1292408a2d``), and the plain SPEFs stay
those of r12's own views byte for byte (typical and fast compared).

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

The flow's SDCs count every port budget from a reference pin, the clock pin of the register
nearest the mean clock arrival of the block's registers. That arrival depends on the corner, so
the views carry one plain SDC for each mode and corner, ``pn_tracker_MODE_CORNER.sdc``. It holds
the clocks, derates, case analysis, port drivers and loads and every exception, as in the flow's
SDC, and the port budgets with the clock arrival at the reference register added to each as a
number, and it sets the clocks propagated.

The files source nothing and need no sign-off tool. ``flow/views/sdc_numeric.py`` writes
them from the flow's SDC and from a session that reads the flow's SDC on the routed database as
sign-off does (``flow/views/sdc_offsets.tcl``), and the arrivals are given in each file's
comments with the run and the register they come from.

The offset counts from the clock's rise edge at the block's clock port, with the clock's source
latency at zero and the SDC's ``sg13g2_buf_4`` driving the port. The late arrival is added to
``-max`` input delays and taken from ``-max`` output delays, and the early arrival likewise for
``-min``. An input with a 3.3 ns budget at the slow corner, for example, must be stable
3.3 + 2.156 ns after the clock edge at the block's ``clk_core`` pin. A top that places its own
edges at the block's pins adds its own arrival at that pin to these figures. The offsets include
the modelled driver's delay into the clock port, about 25 to 30 ps at the slow corner, which the
top's real driver replaces.

The offsets of r11's layout (ns, clock pin of the reference register in brackets):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` late, early
     - ``clk_reg`` late, early
   * - ``slow_1p08V_125C``
     - 2.1557, 1.8963 (``u_loop_engine.channel_path[1].low_frequency[10]$_DFF_PN0_``)
     - 0.6842, 0.6016 (``u_host_port.hold_write$_DFFE_PP_``)
   * - ``typ_1p20V_25C``
     - 1.3848, 1.2066 (``u_gain_table.storage[654]$_DFFE_PN0P_``)
     - 0.4313, 0.3768 (``u_host_port.hold_wdata[2]$_DFFE_PP_``)
   * - ``fast_1p32V_m40C``
     - 0.9480, 0.8205 (``u_control_registers.pair_drop_count[3]$_DFFE_PN0P_``)
     - 0.2886, 0.2507 (``u_host_port.hold_address[9]$_DFFE_PP_``)

Both modes have the same clock tree and give the same offsets. They come from the views' own
extraction and the kit's Liberty. Sign-off's own session, with its extraction and the flow's copy
of the Liberty, picked another register for ``clk_reg`` at slow and ``clk_core`` at fast, in both modes, since several registers lie within a few picoseconds of the mean. At slow, its
``clk_reg`` reference (``u_host_port.port_wdata[9]$_DFF_PN0_``) is reached 0.6756 ns after the
edge, 8.6 ps before ours, so the budgets of the views and of sign-off can differ by that much.

Pin table and scan definition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are CSV files read from the database. Lines that begin with ``#`` are comments, and the
first other line names the columns. Supply pins have one row per strap.

.. list-table::
   :header-rows: 1

   * - pin table column
     - meaning
   * - ``name``, ``direction``, ``use``
     - port name with its bus bit, ``input``, ``output`` or ``inout``, ``signal``, ``power`` or
       ``ground``
   * - ``edge``
     - ``west``, ``east``, ``north`` or ``south`` for a shape on the outline, ``inside`` for a
       strap
   * - ``layer``, ``x_um``, ``y_um``, ``width_um``, ``height_um``
     - the shape's layer, centre and size in um, from the die's lower left corner

The scan definition has one row per chain element, in shift order. Position 1 takes
``scan_in[i]``, and the element at the last position drives ``scan_out[i]``. The chains shift
with ``scan_en`` at 1 and capture with it at 0, and ``test_mode`` is 1 throughout the test.

.. list-table::
   :header-rows: 1

   * - scan column
     - meaning
   * - ``chain``, ``scan_in``, ``scan_out``, ``clock``, ``length``
     - the chain's number, ports, clock and number of flip-flops
   * - ``position``, ``instance``, ``cell``
     - the element's place in shift order, instance name and cell
   * - ``kind``
     - ``flop``, or ``latch`` for a lockup latch (the present layouts have none)
   * - ``inverted``
     - 1 where an odd number of inverters lies between ``scan_in`` and the element

Instance names are those of the database and the DEF, where a bracket in a name is escaped with
a backslash. The Verilog netlists write the same names as escaped identifiers. The chains are
traced on the database from ``scan_in`` through each flip-flop's ``SCD`` and ``Q`` (through any
buffer, inverter or latch between them) to ``scan_out``, and ``make views`` fails if a chain is
broken, forks, ends on the wrong port or if a scan flip-flop is on no chain. The base variant
has 10,479 scan flip-flops: chains 0 to 6 hold 1,478 or 1,479 ``clk_core`` flip-flops each,
and chain 7 holds 131 ``clk_reg`` flip-flops.

Checks
~~~~~~

``scripts/check_views.py`` runs at the end of ``make views``. It holds the views to each other
and to the database: ports of the netlists, LEF, Liberty and pin table, the LEF's pin shapes and
its cover, the SPEF factors, the scan chains against the netlist's scan flip-flops, the corner
order of the clock-to-output arcs, the generator line of each committed view and the manifest's
sums.

``make check-liberty`` holds the ``func`` and ``shift`` models at the slow and fast corners to
the block's own derated timing on its boundary. The reference comes from an OpenROAD session of
its own (``flow/views/boundary_timing.tcl``) for each mode, corner and extraction, which does not
use the models or their figures. It reads the routed database with that corner's plain or fill
SPEF and the mode's SDC without its driving cells, loads and port delays, so the derates, case
analysis and exceptions are those of sign-off. Every boundary port is then timed from or to its clock's rising edge at
the port, with no delay outside and no clock uncertainty, and each figure follows from the slack
of the check that the top will time:

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - points
   * - setup of ``chan_*``, ``reg_*``, ``scan_in``
     - period less the setup slack
     - signed-off slew, 0.0186 and 2.5074 ns on the data pin
   * - hold of the same inputs
     - negative hold slack
     - as for setup
   * - latest clock to output of ``irq_lock``, ``reg_ack``, ``reg_rdata``, ``scan_out``
     - period less the setup slack
     - no load, 20 fF (signed off), 0.3 and 0.6 pF
   * - earliest clock to output
     - hold slack
     - as for the latest

At each point the reference takes the bounding figure of the two extractions, as the models do:
the greater setup and hold requirement, the later latest and the earlier earliest clock to
output. A point timed in one extraction only fails the check. Setup and hold are compared in
both models, the latest clock to output in the late model and the earliest in the early one. The model's figure is read from its table at the same slew or
load, the load counting the pin's own capacitance. A figure passes within 10 ps or 1%, whichever
is larger. The check also fails when a setup or hold table is a scalar, when a compared table
was not timed at its least and greatest index and at the signed-off point, or when a model arc
on a boundary port has no reference figure. Loads beyond a table's greatest index (0.6 pF on a
``sg13g2_buf_1`` output) are counted but not compared. No load stands for the least load index,
since a load cannot fall below the pin's own capacitance.

The tolerance follows from what a correct model and the faults give:

- A correct model agrees within 4 ps on r11's layout (``func``, slow and fast). The setup and hold
  tables are off by up to 3.6 ps where a signed-off slew falls between two slews of the index
  (``chan_frame`` at 0.25 ns), and the clock-to-output tables by up to 5.6 ps at 20 fF, between
  two loads of the index. At the table's own slews and loads the two sides agree within 1 ps.
- The faults that the check must find are larger. A derate left out of one setup or hold arc
  moves it by 14 to 66 ps at fast and 32 to 156 ps at slow (r11, ``func``), and out of a
  clock-to-output arc by 50 ps or more at fast. The output loads counted twice gave 46 to 92 ps
  in r10's first models, and a model of the wrong corner is off by half.
- The 1% part widens the limit on the long arcs only, to 57 ps on the longest compared figure
  (``scan_out[5]`` at 0.6 pF, 5.71 ns at slow), well below that arc's 5% derate.

The margin is thin on the arcs with the smallest derate effect at fast. Leaving out their
derates moves them by 14 ps, against the 10 ps limit.

The setup and hold figures away from the signed-off slew come from ``write_timing_model`` and
are independent of the reference. The clock-to-output tables, however, are derated arrivals that
the model's own session times at each load of the table, so at the table's loads the check
compares two timings of the same paths by the same tool, one read as an arrival and one as a
slack. Only the figures at 20 fF fall between the table's loads.

``make views-faults`` shows each check failing on a damaged copy: an abstract with a TopMetal2
obstruction, a late model with one setup arc of ``chan_a_i[0]`` moved by 100 ps, a ``func``
model pair at the fast corner built with the clock-to-output arc of ``irq_lock`` left without
its derates, an early ``func`` model at the slow corner built from the fill extraction alone,
and a database with chain 3 cut at its 100th flip-flop.

With the two extractions, the merged models of r12's layout agree with the bounding figures
within 1.2 ps (setup), 2.9 ps (hold) and 7.4 ps (clock to output of ``reg_rdata[27]`` at 20 fF,
slow), on 14,432 figures in both modes at slow and fast. The clock-to-output figure was 5.6 ps
with the plain extraction alone. The extractions themselves differ by up to 115 ps at slow
(``scan_out[7]`` at 0.6 pF), so the check sees which one a model follows. The early model built
from the fill extraction alone fails on 616 figures: 181 clock-to-output, 370 setup and 65 hold
figures, for example ``scan_out[7]`` 101.7 ps late at 0.6 pF and the hold of ``scan_in[0]``
52.1 ps short, while the late model passes.

``make check-sdc`` runs within ``make views`` and holds the hand-off SDCs to the flow's. For each
mode and corner, two sessions read its SDC without the sign-off installation: the helper's folder is covered by an empty one in a mount namespace of the
session's own, and the environment is cleared. OpenSTA (``sta``) reads the kit's Liberty,
``pn_tracker.v`` and the corner's SPEF, and OpenROAD reads the same SDCs on the routed database.
Both are compared with a session that reads the flow's SDC with the helper on the database, for
every input and output, rise and fall, max and min:

- From the views alone, the arrival at every input, the required time at every output and the
  slack at every port must agree within 1 ps.
- On the database, the arrival, required time and slack at every port must agree within 1 ps, so
  the two SDCs differ in nothing but their form.
- The SDCs may open no file outside the views, and the helper must be out of the session's
  reach. A missing or incomplete figure file, an unparsed line or a port whose budget has no
  figure fails the check.

Release 1.0's ``pn_tracker.v`` left out the 179 antenna diodes whose pins the SPEF carries, which
moved an input's slack from the views alone by up to 61.7 ps (``chan_frame``, 147.3 fF instead of
151.7 fF at slow, on run r11's layout). The netlist now keeps the diodes, and the slack from the
views alone agrees within 0.05 ps.

.. list-table::
   :header-rows: 1

   * - figure (r11's layout, 176 ports in each of 6 cases)
     - worst difference
   * - input arrival, output required time and port slack, views alone
     - 0.048 ps (``irq_lock``, func and shift, slow)
   * - arrival, required time and slack, on the database
     - 0.049 ps (``scan_out[2]`` slack, shift, slow)

The differences that remain come from writing the offsets to 0.1 ps. ``make views-faults`` adds
``source /opt/signoff/sdc.tcl`` to a copy of ``pn_tracker_func_slow_1p08V_125C.sdc``, and the
check must fail on it.

The ports themselves are described in the Port table document.
