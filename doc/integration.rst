Integration notes
=================

``pn_tracker`` is one flat hard block for the receiver ASIC. It sits against the channelizer on
its west edge and under the host register fabric on its north edge. This note gives what the top
level needs to place, power, clock and time it. Port functions and the register map are in the
interface document.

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
and ``test_mode`` high. Every exception in them has its reason written above it.

Power
-----

The block's supply pins are its TopMetal1 vertical straps (VDD and VSS). Metal5 carries the
horizontal straps and Metal1 the followpins. TopMetal2 belongs to the chip grid, and the block
draws nothing on it. The block's drop analysis assumes the chip grid has TopMetal2 straps of each
net at a 75.6 um pitch over the block, feeding it where they cross the block's TopMetal1 straps.
The chip grid must provide at least that. The IR-drop limit of 3% per rail is the block's share.

Floorplan and pins
------------------

The correlator's four 512x64 memories form the east column, and the six 64x64 state memories the
middle column. The pin order is in ``flow/pin_order.cfg``: channel A samples in the upper half of
the west edge and channel B in the lower half, ``clk_core`` at mid-height of the west edge, the
register port and ``irq_lock`` on the north edge above the middle column, and scan and test pins
on the south edge under the west strip. Routing uses Metal1 to TopMetal1.

Scan
----

Eight chains are stitched by location after placement (``scan_in[7:0]``, ``scan_out[7:0]``).
Chain 7 holds the ``clk_reg`` flip-flops and chains 0 to 6 share the ``clk_core`` flip-flops
evenly. Every chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset, and
none ends on a synchronizer's first stage. In ``shift``, ``test_mode`` bypasses both reset
synchronizers and ``scan_en`` opens every clock gate through its test enable. The chain order of
a given layout is in its final netlist (the ``SCD`` connections).

Hand-off views
--------------

``make views`` writes the views of a routed variant (``VIEWS_VARIANT``, default ``eco``, the
post-route ECO) to ``build/views/VARIANT``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pn_tracker.gds``
     - the layout, fill included
   * - ``pn_tracker.lef``
     - abstract with the pins on their placed layers and the supply pins on the TopMetal1
       straps; the block must sit on the routing track grid
   * - ``pn_tracker_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models, each written in a session with only its own corner loaded, from the
       ``func`` constraints without the input drive, so the top's own drivers are not counted
       twice
   * - ``pn_tracker.v``, ``pn_tracker.pg.v``
     - the final netlist, without and with supply pins (the latter with antenna diodes, for LVS)
   * - ``pn_tracker_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics from the platform's one extraction rule set, so the three files are equal and
       hold nominal RC
   * - ``pn_tracker_func.sdc``, ``pn_tracker_shift.sdc``, ``pin_order.cfg``
     - the block's constraints and pin order
   * - ``views.txt``
     - each file's size, the variant and the commit

The SDC files source the sign-off tool's ``sdc.tcl`` for the mean clock arrival at the port
registers, so the top needs that tool installed to read them as they are. The port table is in
``doc/port_table.rst``. ``scripts/check_views.py`` holds the views to each other and to the
database at the end of ``make views``.
