# pn_tracker

`pn_tracker` is the multitone phase-noise tracking engine of a signal source analyzer's receiver
ASIC, ported from sky130 to IHP SG13G2 and built for 120 MHz. Every cycle it takes one tone's
complex sample for receive channels A and B, measures each sample's phase with a pipelined
CORDIC, and closes a second-order tracking loop per tone and channel for up to 128 interleaved
tones. The phase error is decimated per tone, and each decimated A/B pair is cross-correlated
over 16 lags for the host's cross-spectra. The block is one flat level with ten SRAM macros. A
sky130hd reference is synthesized from the same RTL with its own wrappers and is never placed.

![routed layout](runs/layout_r15.png)

The picture is the routed layout of run r15's `eco_5` (base stages at commit a984973, ECO and
fill rounds at commit 0b6244b), the layout of release 1.1, with its spare cells (red, one box
for each of the 59 clusters), drawn without the fill. Run r18 built the same layout again in a
clean clone, with the same sums of the GDS, netlists and SPEF files. Release 1.0.1's layout is
`runs/layout_final.png` (run r11, which run r12 repeated byte for byte).

## Targets and results

The design is signed off at release 1.1.1 and at release 1.2 (commit f91303d, run r18).
Release 1.1.1 keeps release 1.1's layout, and run r18 gave every figure of this table again
(`runs/r18_release_1_2_run.rst`). Figures in this table come from run r15,
`make signoff` in a clean clone (frozen RTL of commit a36561c; base stages at commit a984973,
ECO and fill rounds at commit 0b6244b, views, `signoff --record` and the own checks at commit
7a84301, whose flow files are those of 0b6244b): the flow to GDS, ECO rounds judged on
sign-off's extraction, fill rounds judged on sign-off's timing of the filled database, the
hand-off views, every group of the `signoff` command with `--record`, and the own checks. The
run's records are in `runs/`, release 1.0.1's figures (run r12) in `doc/release.rst`.

| target | limit | result | run |
|---|---|---|---|
| clk_core setup, slow corner, extracted, 5% OCV | slack at least 0 at 8.33 ns | +0.034 ns (func slow); +3.17 ns typical, +3.46 ns fast; with the fill +0.019 ns | r15 sign-off; with fill `make fill-timing` |
| hold, slow, typical and fast, both modes | slack at least 0 | +0.052 ns fast, +0.100 ns typical, +0.111 ns slow (both modes); with the fill +0.050 ns fast | r15 sign-off; with fill `make fill-timing` |
| shift mode setup at 40 ns | slack at least 0 | +2.972 ns (+2.762 ns with the fill) | r15 sign-off |
| tone update interval at 128 tones | 128 cycles | 128 | r15 sign-off bench |
| pair interval at decimation 16 | 16 cycles | 16 | r15 sign-off bench |
| starting utilization | 53% | 53.0% in the fixed core | r15 floorplan |
| outline | 1.6 to 1, die at most 3.761 mm2 | 1.60; core 2424.48 x 1515.78 um, die 2444.64 x 1538.46 um (3.761 mm2) | r15 sign-off |
| clk_core insertion delay | at most 3.0 ns | 2.595 ns; 2.676 ns with the fill | r15 own checks |
| port-register skew, clk_core | at most 0.5 ns | 0.305 ns (mean arrival 1.995 ns at slow); 0.314 ns with the fill | r15 sign-off; with fill `make fill-timing` |
| clock-pin slew, typical | at most 150 ps | 76.4 ps; 84.4 ps with the fill | r15 sign-off; with fill `make fill-timing` |
| slew, capacitance, fanout | Liberty limits | met at every corner; the worst slew at typical is an SRAM address input, 0.061 ns against 0.476 ns | r15 sign-off |
| idle to full-load standard-cell power | at most 15% | 13.6% (6.016 over 44.160 mW, the 900 spares included) | r15 own check |
| static IR drop per rail | at most 3% | 0.084% (1.01 mV) | r15 sign-off |
| DC current density | technology LEF | worst element at 25% | r15 own check |
| LVS | clean, no waiver | clean | r15 sign-off |
| DRC | clean, no waiver | clean on the filled GDS (sign-off deck, 2,162 s) | r15 sign-off |
| metal density (kit rules) | 35% global on Activ and Metal1 to Metal5, 25% on TopMetal1, windows 25% | met by every rule but TM2.c (TopMetal2, the chip's layer); Metal2 35.78% global, the least margin; every 800 um window inside the die at 20 um steps met (least Metal2 28.81%) | r15 `make fill-density`; r18 with every rule but TM2.c held |
| equivalence, final netlist to synthesis and RTL | proved | proved (10,489 registers, 2,804 macro inputs) | r15 sign-off |
| antennas | none | 0 | r15 sign-off |
| cells | about 31,000 (62,000 ceiling) | 48,542 without buffers and ties (100,172 synthesized) | r15 synthesis |

## Release 1.1.1

Release 1.1.1 keeps release 1.1's RTL, layout, fill and large views. Every density rule of the
kit but TM2.c is now held by `make fill-density`, which fails when one is missed and which `make
signoff` runs, and the plain SDCs name the run that made them (`make signoff RUN=NAME`). Its
small views come from run r18 (`eco_4`, the database of r15's `eco_5`) and differ from release
1.1's in their header lines alone. In r18, `signoff --record` gave SIGNOFF PASS (29 groups;
lock, frozen, levels, faults and record not applicable), and the own checks passed.
`signoff run signoff/pn_tracker.toml --release` at commit f91303d gave SIGNOFF PASS with nothing
open (31 groups; frozen, levels and faults not applicable; rebuilt 22 of 22, record 17 of 17).

## Release 1.1

Release 1.1 is a new layout of the frozen RTL with the same outline, pins and floorplan, with
spare cells for metal-only changes, fill that meets the kit's density, and timing that holds
with the fill. Its release run is r15 (`make signoff` in a clean clone,
`runs/r15_release_run.rst`). Its ECO rounds were started again three times in the same clone
after faults of the ECO script were found and fixed, and the last start, with useful skew in the
ECO, closed without fill after two rounds and with the fill after two fill rounds.
`signoff --record` gave SIGNOFF PASS (30 groups; frozen, levels, faults and record not
applicable), and the own checks passed. `signoff run signoff/pn_tracker.toml --release` on r15's layout at commit 2d110f1 gave SIGNOFF PASS with nothing open (31 groups; frozen, levels and faults not applicable; rebuilt 22 of 22, record 17 of 17). The release notes are in
`doc/release.rst`.

| item | figure | run |
|---|---|---|
| spare clusters | 59 (51 on a centred 400 um lattice, 8 gap clusters), 5 with a `clk_reg` pair; 900 cells | r15 spare table (`views/pn_tracker_spares.csv`) |
| base on sign-off's extraction | setup -0.298 ns, hold +0.012 ns (r14: -0.640, -0.218; r12: -0.462, +0.016) | r15 |
| register read path on the base | +0.049 ns (r14: -0.640 ns) | r15 |
| `hist_1` data inputs, hold at slow on the base | +0.523 ns (r14: -0.218 ns) | r15 |
| ECO rounds without fill | `eco_1` -0.072 / +0.013 ns, `eco_2` +0.026 / +0.051 ns, nothing failing | r15 |
| fill rounds, with fill | `eco_2` -0.007 / +0.044 ns, `eco_4` -0.031 / +0.050 ns, `eco_5` +0.019 / +0.050 ns, nothing failing | r15 |
| released layout `eco_5` without fill | +0.034 / +0.052 ns | r15 sign-off |
| useful skew | 15 correlator accumulate registers and one register read register clocked 0.10 to 0.24 ns later than their leaves | r15 ECO rounds |
| clock pins, typical | 76.4 ps without fill, 84.4 ps with it (r14: 163.06 ps with fill) | r15 |
| port-register skew | 0.305 ns without fill, 0.314 ns with it (limit 0.5 ns) | r15 |
| insertion delay | 2.595 ns without fill, 2.676 ns with it (limit 3.0 ns) | r15 own checks |
| density after fill, kit's deck | every rule met but TopMetal2's (the chip's); Metal2 35.78% global, the least margin | r15 `make fill-density` |
| density, every 800 um window inside the die at 20 um steps | met on every layer; least Metal2 28.81% (limit 25%) | r15 `make fill-density` |
| sign-off drc and lvs on the filled GDS | clean; drc 1,749 s alone at -j 4, 2,162 s within `--record`, 822 s within `--release` | r15 |
| hand-off views | rebuilt 22 of 22; `check_liberty` 14,432 figures, `check_sdc_views` 1,056 ports, `check_views` 127 items passed; `make views-repeat` 31 files with equal sums | r15 |

## Release 1.2

Release 1.2 adds an error interrupt and ID version 2 to release 1.1 as a metal-only change from
the spare cells, on release 1.1's database (interface document, Interrupt). Its RTL, model and
bench changes are patches in `eco/release_1_2/`, which make applies to a copy of the tree; the
layout change is a script on release 1.1's database; it has its own sign-off configuration,
`signoff/pn_tracker_release_1_2.toml`, with a `[frozen]` table. Its release run is r18: `make
release-1-2 RUN=r18` in a clean clone, which built release 1.1's layout first and then ran
release 1.1's checks beside the change (`runs/r18_release_1_2_run.rst`). In r18, `signoff
--record` on release 1.2's configuration gave SIGNOFF PASS (30 groups; lock, levels, faults and
record not applicable), and the own checks passed. `signoff run
signoff/pn_tracker_release_1_2.toml --release` at commit f91303d gave SIGNOFF PASS with nothing
open (32 groups; levels and faults not applicable; frozen 10 of 10, rebuilt 22 of 22, record 17
of 17). The figures below come from r18; the per-path slack with the fill comes from the trial
r17, which gave the same wiring and worst slacks.

![changed nets](runs/release_1_2_changed_nets_area.png)

The picture shows the register area of the change's layout (x 1200 to 1660 um, y 990 to 1540 um):
the 29 changed nets in magenta, and the 12 spares that the change uses in yellow, in clusters
35 (bottom), 48 (middle) and 54 (top right). `runs/release_1_2_changed_nets.png` shows the
whole die.

| target | limit | release 1.1 (r15) | release 1.2 (r18) |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 (sign-off's `[frozen]`) |
| nets rerouted | the 29 changed nets | | 29 |
| layers changed | as few as routing allows | | Metal1 to Metal4, Via1 to Via3 (5,898 um of wire, 418 vias) |
| routing check, antennas | clean | clean | clean (sign-off, after the held wiring took the router's patches) |
| LVS and DRC on the filled GDS | clean, no waiver | clean | clean (drc 3,652 s) |
| masks below Metal1 and unchanged layers, fill included | equal to release 1.1's | | equal on 22 layers (`make compare-masks`) |
| equivalence with the patched RTL | proved | proved | proved |
| setup, func slow, without / with fill | at least 0 | +0.034 / +0.019 ns | +0.034 / +0.019 ns |
| hold, fast, without / with fill | at least 0 | +0.052 / +0.050 ns | +0.052 / +0.050 ns |
| `access_rdata[1]` setup with fill | at least 0 | +0.592 ns | +0.589 ns (r17) |
| clock-pin slew, typical, without / with fill | at most 150 ps | 76.4 / 84.4 ps | 76.4 / 84.4 ps |
| port-register skew, without / with fill | at most 0.5 ns | 0.305 / 0.314 ns | 0.305 / 0.314 ns |
| scan shift | every chain | 8 chains, 10,479 flops | 8 chains, 10,480 flops, chain 6 of 1,480 |
| metal density after fill, least global | 35%, every rule but TM2.c | Metal2 35.78% | Metal2 35.74% |
| clk_core insertion delay, without / with fill | at most 3.0 ns | 2.595 / 2.676 ns | 2.595 / 2.676 ns |
| idle to full-load power | at most 15% | 13.6% | 13.2% (release 1.2's idle run checks more writes) |
| four-state reset, both netlists | no unknown control output | pass | pass |
| static IR drop, DC current density | at most 3%; technology LEF | 0.084% (1.01 mV); worst 25% | 0.084% (1.01 mV); worst 25% |
| release 1.2 bench, coverage | pass, every line and branch | | 16 of 16 items, 800 of 800 lines, 356 of 356 branches |
| bench on the resynthesized and final netlists | pass | | 24 of 24 (sign-off's gatesim) |
| mutants, new logic in the draw | 26 of 30, 14 of 20 | | 29/30 and 17/20; focused draw 27/30 and 19/20 (`make release-1-2-mutants`, not run in r18) |

## Status

RTL freeze is declared at commit a36561c, and the RTL has not changed since.

Closed:
- specification, interface document, design review table and verification plan (`doc/`);
- bit-exact reference model with its own tests and the generated test cases;
- RTL of every unit, with the IHP and sky130 wrappers as the only difference between the builds;
- self-checking testbench with twelve runs, passing on both builds with identical output;
  coverage 791 of 791 lines and 352 of 352 branches, mutants 29 of 30 and 17 of 20 caught;
  `test=gains` checks GAIN writes landing in C - 4 (used by the update) and in C - 3 and later
  (used from the next update), as the interface document now states;
- constraints for `func` and `shift`, sign-off configuration, sky130 reference synthesis and the
  port table (`doc/port_table.rst`);
- flow to GDS on the designed floorplan with the outline fixed as numbers: scan flip-flops and
  eight stitched chains, clock tree with the SRAMs clocked ahead of their registers and early
  port registers delayed toward the mean arrival, buffers at every SRAM input and on data nets
  that spread over 400 um, routing with no DRC from the router, filler cells;
- the flow's wire estimate calibrated on sign-off's extraction (`runs/r10_correlation.rst`);
- post-route ECO rounds on sign-off's own extraction, repeated until clean, stalled or three
  rounds (`make eco-rounds`, `flow/eco/rounds.py`);
- spare cells (`flow/spares.tcl`): clusters inserted after global placement and held to their
  mix, ties, places, 250 um reach and area share by the floorplan check at placement and on the
  final database; the spare clock gates hung on the tree after it is built; the spare table
  (`views/pn_tracker_spares.csv`, written by `make views`) and `scripts/find_spares.py`, whose
  test runs in CI; scan and power checks that count the spares apart;
- the second fill design (`make fill`): metal in two passes down to 1 x 1 um at the kit's
  0.42 um, Metal1 over filler cells, Activ squares, TopMetal1 3.0 um from the straps, and a
  1.0 um keep-out along clock nets and nets of least slack, the latter on the layers above and
  below as well; the density check of every window inside the die (`make fill-density`);
- the base flow's data transition target (0.50 ns), hold repair after the global route's last
  change, and leaf buffers for clock sinks across a memory row; the ECO's far-load rule kept out
  of the tree, its removal of hold buffers that block setup where hold allows, and useful skew
  on capture registers whose data input misses setup where hold and their outputs allow; ECO
  rounds that a stopped run already made are kept when their inputs are unchanged by content;
- the spare finder counts a spare with an input moved to the other tie net as used;
- timing with the fill by sign-off's own timing groups on a copy of the database that holds
  the fill (`make fill-timing`), and fill rounds that repair on the filled extraction and draw
  the fill again (`make fill-rounds`);
- hand-off SPEF with and without fill at each corner, and timing models that take the bounding
  figure of the two, checked against both (`make check-liberty`, with a fault that builds the
  early model from the fill extraction alone);
- hand-off views (`make views`, `views/`): early and late Liberty models with the block's 5%
  derates, setup and hold tables over slew and clock-to-output tables over load, checked
  against a separate derated timing session (`make check-liberty`); one plain SDC for each mode
  and corner with the port budgets as numbers, checked without the sign-off installation
  (`make check-sdc`); a netlist that keeps the antenna diodes; SPEF and GDS that repeat byte for
  byte (`make views-repeat`);
- `make signoff` from a clean checkout, twice with the same result for release 1.0.1 (runs r11
  and r12, `runs/r11_make_signoff.rst`, `runs/r12_release_1_0_1.rst`), and for release 1.1 in
  run r15 (`runs/r15_release_run.rst`): SIGNOFF PASS on every group of the command with
  `--record` (`runs/signoff.csv`, r15), and every own check passed: scan shift through 8 chains
  of 10,479 flip-flops, four-state reset on both netlists, insertion delay with and without the
  fill, power ratio and current density; `signoff/pending` is empty;
- timing with the second fill on the release layout: every timing group of sign-off passes on
  r15's filled copy (setup +0.019 ns, hold +0.050 ns, clock pins under 84.4 ps); drc's
  `patience` is set from its time on that fill;
- the specification's table of the phase detector's largest error by band of magnitude, held
  over all 2^32 inputs at S = 12, 14 and 16 by `make model-bounds` (a C sweep whose angles
  match the model's), which `make ci` runs and which fails with one table angle off by an LSB
  (`make model-bounds-fault`);
- the r08 to r09 regression at global routing, separated into its two changes
  (`runs/r09_regression_study.rst`);
- release 1.2's function as patches on a copy of the tree (`eco/release_1_2/rtl.patch`,
  `bench.patch`, `make release-1-2-source`): model and its tests, interface and specification,
  four bench runs of the new function (`+irq=control`, `sources`, `repeat`, `reset` on existing
  runs) that pass on the patched RTL and fail on release 1.1's, coverage of every line and
  branch, mutants with the new logic in a focused draw (`make release-1-2-mutants`), the sky130
  reference of the patched copy with the same output (`make release-1-2-compare`), and both
  releases' bench in CI;
- release 1.2's layout scripts (`eco/release_1_2`): spares connected on release 1.1's database,
  the changed nets routed in a scratch session with every other net held as special wiring and
  spliced in, the patched RTL resynthesized for equivalence, fill drawn again on the changed
  layers only, the mask comparison with its fault, and the whole build as `make release-1-2`;
  r17 on release 1.1's database passed `[frozen]`, equivalence, structure, crossings,
  routing, antennas, every timing group with and without the fill, the density check and the
  mask comparison;
- release 1.2's release run r18 (`make release-1-2 RUN=r18` in a clean clone): release 1.1's
  layout again with release 1.1's sums, both configurations' `signoff --record` with SIGNOFF
  PASS, every own check of both releases, the mask comparison and `make fill-density` with every
  rule but TM2.c held on both fills (`runs/r18_release_1_2_run.rst`);
- both releases' small views from r18 (`views/`, `views/release_1_2/`), with the run and layout
  variant named in the SDCs' header (`make signoff RUN=NAME`), and release 1.2's rows in
  `runs/signoff.csv`; release 1.1's fill and views built a second time in r18 gave 31 files with
  equal sums (`make views-repeat`);
- release 1.1 rebuilt from a clean checkout (run r16, `make signoff` at commit de63b79): every
  round's figure equals r15's, and the GDS, both netlists and the six SPEF files equal the sums
  in the release notes byte for byte (`runs/r16_release_1_1_rebuild.rst`).

Open:
- release 1.2's LEF has release 1.1's pins, shapes and obstructions, but lists the VDD and VSS
  pins in the other order, so it is not equal to release 1.1's byte for byte (r18); a LEF reader
  takes the pins by name;
- the whole release run (`make release-1-2`) takes longer than one session on this machine
  (release 1.1's layout about 5.5 hours, then about 2 hours of checks and change at 6 threads),
  so it finishes only where its build folder is kept between sessions; r18 ran over two;
- `eco/release_1_2/connect.tcl` repeats the net pin list procedure of `flow/eco/repair.tcl`
  (9 lines, `duplicates`), which stays as release 1.1 has it;
- the planned size: the design is 48,542 cells without buffers and ties against the
  requirements' "about 31,000", because the combinational logic is about twice the estimate
  (specification, Size); it lies within the locked ceiling of 62,000 planned cells, and no logic
  was added or removed to move it;
- the register map placement: a placement region and a scripted move of the register map
  north of the loop state row were tried and dropped (`runs/r14_spares_layout.rst`); the base
  reaches +0.049 ns on that path with the transition target alone;
- sign-off's density check stays off, because the kit's deck cannot leave out TM2.c, the global
  minimum on TopMetal2, which is the chip's layer and stays empty in the block; `make
  fill-density` stands in and fails on any other rule of the deck, on any missed row of our
  table of the filled GDS and on any missed window (seen failing on the unfilled GDS, `make
  fill-density-fault`, run r18), and `make signoff` and `make release-1-2` run it;
- the ECO's sizing reads better on its estimates than on sign-off's extraction, by up to 0.2 ns
  on the correlator's accumulate path (r15's third rounds and `eco_4`), so the release layout
  closes on useful skew; its setup margin with the fill is +0.019 ns;
- `post_cts.tcl` repeats the wide-net split's centroid and buffer block (the release run's tree
  used that file as it is), and the spare finder's tie-high pin rule repeats the insertion rule;
- sign-off's extraction ignores fill held as `dbFill`, and fill held as a grounded net must be
  drawn as wiring in the GDS and trips its placement check on two memories, so the database
  that sign-off's layout and deck groups read holds no fill, and the fill's timing is judged on a
  copy (integration notes, Timing with the fill);
- the clock-tree nets that the global router detours (`runs/r09_regression_study.rst`): a layer
  range for clock nets and the trunk rule ahead of the branch balance were not tried;
- two surviving mutants with the cases tried (correlator gate enable, `req_sync` in the ack
  logic), `doc/verification.rst`;
- the timing models hold the signed-off clock slew (no table over it), the typical models and
  the reset arcs are not compared by `make check-liberty`, and its clock-to-output reference
  shares its tool with the model writer at every load but 20 fF (`doc/integration.rst`).

The design is signed off at release 1.1.1 and release 1.2: run r18 gave SIGNOFF PASS with
`--record` on both configurations and with `--release` at commit f91303d, and the own checks of
both passed. The target table and the release 1.1 table come from run r15 at the commits named
above, which r18 repeated; the release 1.2 table comes from r18; release 1.0.1's figures (run
r12) are in `doc/release.rst`.

## Release

Release 1.2 and release 1.1.1 are commit f91303d (run r18). Release 1.2 adds the error
interrupt and ID version 2 to release 1.1's layout in Metal1 to Metal4 and Via1 to Via3 from the
spare cells; release 1.1.1 keeps release 1.1's layout and holds the density rules by a check
that fails, with the run named in its SDCs. `signoff run ... --release` at that commit gave
SIGNOFF PASS with nothing open on both configurations. Later commits change documents only.
The release notes (`doc/release.rst`) list what changed, the spares used, the nets and layers
rerouted, the `[frozen]` figures, the mask comparison, timing with and without the fill, density
and the views with their sizes and SHA-256 sums.

Release 1.1 is commit f0dce83. `signoff run signoff/pn_tracker.toml --release` on run r15's
layout at that commit gave SIGNOFF PASS with nothing open (31 groups; frozen, levels and faults
not applicable; rebuilt 22 of 22, record 17 of 17), as it had at commit 2d110f1, which holds the
same flow, views and configuration. It is a new layout of the frozen RTL with spare cells, fill
that meets the kit's density rules but TopMetal2's, and timing that holds with the fill; the release notes
(`doc/release.rst`) list what changed, the views with their sizes and SHA-256 sums, the spare
table, the density after fill, timing with and without the fill, and the known limits.

Release 1.0.1 is commit f0cd667. It kept release 1.0's layout and changed the hand-off views:
derated early and late Liberty tables, plain SDCs, fill in the GDS, the antenna diodes in the
netlist and views that repeat byte for byte, and it fixed the GAIN write cycle in the interface
document. `signoff run signoff/pn_tracker.toml --release` on run r12's layout at that commit gave
SIGNOFF PASS with nothing open (31 groups, rebuilt 21 of 21, record 17 of 17).

Release 1.0 is commit 35b904a (run r11). The notes of every release are in `doc/release.rst`.

## Tools

The project needs the `signoff` command, which is the project's sign-off and is installed on the
machine, OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, the IHP
SG13G2 and sky130A process kits (`$PDK_ROOT`), KLayout with its Python module (`$PYTHON_EXE`)
for the fill and the views, Python 3 with pytest, and gcc for the phase detector's bounds sweep.
`make check-sdc` runs its sessions in a mount namespace of their own (`unshare` of util-linux),
which needs root.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

Other targets:

| target | what it does |
|---|---|
| `make model-test` | the reference model's tests |
| `make model-bounds` | the phase detector's error bounds over all inputs, alone (part of `make model-test`) |
| `make model-bounds-fault` | the bounds test with one table angle one LSB high, which must fail |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with the mutant check |
| `make compare` | the bench on the IHP and sky130 builds, compared line by line |
| `make synth`, `make floorplan`, `make place` | the flow, under `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make final`, `make gds` | the flow's later stages |
| `make eco` | one post-route repair round on a routed variant (`ECO_FROM`, default `base`) into `ECO_VARIANT` (default `eco`), on sign-off's extraction where `ECO_SPEF_SLOW` and `ECO_SPEF_FAST` name it |
| `make eco-rounds` | the ECO rounds of `make signoff` alone, skipped while their record is newer than their inputs |
| `make views` | the hand-off views of the `eco` variant under `build/views`, then `check_views` and `check-liberty` |
| `make fill` | metal and Activ fill into the eco variant's GDS (`build/fill/eco/pn_tracker.gds`, the GDS that sign-off reads), clear of the clock nets and the nets of least slack |
| `make fill-density` | each layer's density before and after fill, the kit's density deck on the filled GDS, and every 800 um window inside the die at a 20 um step; fails on any missed rule but TM2.c (TopMetal2, the chip's layer) |
| `make fill-density-fault` | the three density checks on the unfilled GDS, each of which must fail and name a missed rule |
| `make fill-timing` | sign-off's timing groups on a copy of the database that holds the fill as a grounded net |
| `make fill-rounds` | the fill on the final routing, its timing, and ECO rounds on the filled extraction where it misses, with the fill drawn again |
| `make find-spares-test` | the spare finder's own test on a database with spares (`SPARES_TEST_ODB`) |
| `make check-liberty` | the early and late Liberty models against a separate derated timing session of the database, at slow and fast, in both modes |
| `make check-sdc` | the plain SDCs of the views, read without the sign-off installation, against the flow's SDCs |
| `make liberty-top` | a plain `sta` top that instantiates the block through its models, with its port figures |
| `make views-repeat` | builds the fill and the views a second time and requires equal SHA-256 sums |
| `make views-commit` | copies the small views into `views/` |
| `make views-faults` | shows each view check failing on a damaged copy |
| `make own-checks` | scan shift, four-state reset, insertion delay, power ratio (with the spares' share), current density |
| `make run-name RUN=NAME` | names the run in the build folder (`build/flow/run.txt`), from which the hand-off SDCs take it |
| `make signoff RUN=NAME` | everything from a clean checkout to GDS, ECO rounds (`eco_1`, `eco_2`, ...) judged on sign-off's extraction until slack and electrical pass, a round gains nothing or three have run (`eco` then links the best), the fill rounds, then `make signoff-checks`: the hand-off views, `make fill-density`, the sign-off command with `--record`, and the own checks; thread counts are fixed in the Makefile (8) so that a run repeats |
| `make sky130-synth`, `make port-table` | the sky130 reference synthesis and the port table figures |
| `make release-1-2-source` | release 1.2's copy of the tree with the patches of `eco/release_1_2` applied, and its `design.json` |
| `make release-1-2-bench`, `release-1-2-mutants`, `release-1-2-compare` | release 1.2's bench, coverage and mutants (with a focused draw on the changed module), and the two-build compare in the copy |
| `make release-1-2-synth` | the patched RTL through the release's synthesis, the reference of the change's equivalence |
| `make release-1-2-layout` | the metal-only change on release 1.1's database (`eco` variant) into the variant `release_1_2` |
| `make release-1-2-fill`, `release-1-2-masks` | the change's fill, density and fill timing; the mask comparison with release 1.1's filled GDS and its fault |
| `make release-1-2-views`, `release-1-2-views-commit` | release 1.2's views, and their small files into `views/release_1_2/` |
| `make release-1-2-own-checks` | the own checks on release 1.2, with open rows under `release-1-2-` |
| `make release-1-2 RUN=NAME` | release 1.1's layout as `make signoff` builds it, then release 1.1's checks beside the change, its fill, density, masks, views, `signoff --record` on release 1.2's configuration and its own checks |

`build/` holds every result and is never committed. A layout run reads the RTL again at its
last stage, so the checkout's RTL must stay unchanged until the run has ended.

## Layout

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the wrappers |
| `tb/` | testbench and the kit cell models for the project's own simulations |
| `model/` | reference model, its tests and the case generator |
| `tests/cases/` | generated scenarios and expected results |
| `flow/` | flow configuration, hooks, floorplan and pin order, constraints; `flow/eco/` the ECO rounds, `flow/fill/` the fill, its keep-out, density and timing copy, `flow/views/` the hand-off views |
| `reference/sky130/` | sky130 reference synthesis |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | the committed small hand-off views (generated by `make views`) |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and run records |
