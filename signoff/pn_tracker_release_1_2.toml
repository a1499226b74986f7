include = ["signoff/pn_tracker.limits.toml", "signoff/pn_tracker.power.toml"]
name = "pn_tracker-release_1_2"
# The copy of the tree with release 1.2's patches, from make release-1-2-source.
design = "build/release_1_2/design.json"

# Every tool's time-out twice the default, as for release 1.1, whose filled GDS took drc 1,749 s.
patience = 2

# The layout is release 1.1's routed database with the metal-only change (eco/release_1_2).
[vars]
start = "build/flow/results/ihp-sg13g2/pn_tracker/eco"
results = "build/flow/results/ihp-sg13g2/pn_tracker/release_1_2"

[files]
# The patched RTL through the release's synthesis script (make release-1-2-synth).
synth = "build/flow/results/ihp-sg13g2/pn_tracker/release_1_2_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
# release 1.1's fill on every layer that the change leaves, and new metal fill on the others
gds = "build/fill/release_1_2/pn_tracker.gds"

# DECKS
# The kit's density rules run in make fill-density on this release's fill, as for release 1.1,
# because the deck cannot leave out TM2.c on TopMetal2, which belongs to the chip. make
# release-1-2 runs it, and it fails on any other rule.
[decks]
density = false

# METAL-ONLY CHANGE
# Every cell, its place and size, the pins and the outline are release 1.1's, and so is every
# layer above Metal4, fill included. The changed nets are routed on Metal1 to Metal4.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 29 nets whose pins the change moved (build/release_1_2/layout/changed_nets.txt)
[[goal]]
figure = "nets_rerouted"
min = 29
max = 29

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/pn_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pn_tracker_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# REGISTER BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.req*", "u_register_bridge.ack*"]
reason = "four-phase handshake levels, each taken through a two-flop sync_bit in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.hold_*", "u_register_bridge.rdata*"]
reason = "holding registers without reset, loaded only while the level that qualifies them is low and sampled only once its synchronized copy is high"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that scan controls every reset, and the resets are held inactive while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves scan_in unread and ties scan_out low, and the flow stitches the chains"

# HAND-OFF VIEWS
# Release 1.2's small views are committed beside release 1.1's (make release-1-2-views-commit).
[[rebuilt]]
committed = "views/release_1_2/*.lef"
built = "build/views/release_1_2/*.lef"

[[rebuilt]]
committed = "views/release_1_2/*.lib"
built = "build/views/release_1_2/*.lib"

[[rebuilt]]
committed = "views/release_1_2/*.sdc"
built = "build/views/release_1_2/*.sdc"

[[rebuilt]]
committed = "views/release_1_2/*.csv"
built = "build/views/release_1_2/*.csv"

# POWER
[power]
workload = "test=workload"
