r07: register stages on the lock and flag vectors, routed
=========================================================

Commit 3dd76de, flow variant ``base``, 8 threads. The RTL changes against r05 were the register
stage on the loop engine's lock outputs, word loads on the lock status and change vectors and on
the valid and restart flags, the slot from its own register and gain write data loaded only on a
gain write. The flow got repair margins (``SLEW_MARGIN`` 60, ``CAP_MARGIN`` 40), ``sg13g2_buf_8``
at the clock tree's leaves, a split of clock nets over eight loads, and a delay for port registers
that the tree clocks early. Each chain now ends on a flip-flop with a reset.

What happened
-------------

The run reached detailed routing with 0 violations (1,529 s, then one antenna round). While it
routed, the next RTL change (commit a36561c) was made in the same checkout. The flow's ``final``
target starts a new ORFS make, which saw the newer RTL and started synthesis again, so the run
was stopped there. Its routed and filled database (``5_route.odb``) was kept and timed by
``signoff`` (``--only corners,parasitics,slack,clocks,electrical``). Its synthesized netlist was
overwritten, so the logic groups could not be run on it. Later layout runs use a flow variant of
their own and leave the RTL untouched until their last stage has run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (sign-off)
     - r07 (sign-off on ``5_route.odb``)
   * - setup WNS, func, slow
     - -1.911 ns, 208 endpoints
     - -2.917 ns, 284 endpoints
   * - hold WNS, slow / fast
     - -0.245 / -0.129 ns
     - -0.155 / -0.082 ns (7 / 24 endpoints, scan ``SCD`` paths)
   * - port-register skew, ``clk_core``, slow
     - 0.531 ns (miss)
     - 0.439 ns (limit 0.5)
   * - clock-pin slew, typical
     - 275 ps on 5 pins
     - 345 ps on 3 pins
   * - slew / capacitance misses, slow
     - 89 / 36
     - 3 / 4
   * - idle to workload power, after the tree (estimated wires)
     - 22.4% (routed)
     - 18.0%, 8.106 over 44.960 mW

From the flow: utilization 55% placed, 58% after the tree, 59% after global routing. The tree's
mean ``clk_core`` arrival was 2.382 ns and the latest 2.808 ns; the SRAMs were clocked 0.68 to
0.76 ns ahead of their registers. Global routing had no overflow; its repair went from -1.101 to
-0.915 ns on ``u_correlator.saturated`` (r05 started at -3.791 ns).

Sign-off's worst setup paths::

   -2.9170 u_correlator.product[3] to u_correlator.saturated
   -1.1675 u_register_bridge.access_address[7] to u_control_registers.access_rdata[0]
   -0.8504 u_control_registers.lock_event_tone[0] to u_control_registers.lock_change[53]

The first path has 5.8 ns of carry chain and then a ``sg13g2_nand3_1`` driving 271 fF (3.03 ns)
to the flag, which sits beside the status registers. The clock-pin slew comes from
``clkbuf_6_36_0_clk_loop``, which drives loads up to 900 um away once the flow has bypassed a
latency buffer.

Power after the tree, per group of flip-flops clocked in the idle run: the lock status words
(128 flip-flops, 0.663 mW) and the active tone enable vector (128, 0.662 mW) were still clocked
in every cycle, because synthesis gave them per-bit enables or none, which no inferred gate
serves. The valid and restart words (0.095 and 0.073 mW) and the lock change words were gated.

Fixes that followed (commit a36561c, run r08)
---------------------------------------------

- RTL gates for the four lock status words and the active enable vector.
- Carry-select saturating sum in the correlator, with the saturation flag one cycle later.
- A post-route ECO on sign-off's own extraction, with a buffer halfway to clock loads that are
  over 250 um from their driver.

Not checked: equivalence, gate simulation, DRC, LVS, power and IR drop on this layout, and the
own checks other than the power estimate.
