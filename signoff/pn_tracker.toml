include = ["signoff/pn_tracker.limits.toml", "signoff/pn_tracker.power.toml"]
design = "design.json"
# Every tool's time-out twice the default. drc on release 1.1's filled GDS took 1,749 s (run r15,
# sign-off's drc alone at -j 4 beside the views), and r12's drc of 2,702 s passed within the
# default, so the default exceeds 2,702 s; twice it leaves at least three times the measured time
# for a drc that shares the machine with the other groups.
patience = 2

# The layout is the post-route ECO variant, written from the base variant's routed database.
[vars]
base = "build/flow/results/ihp-sg13g2/pn_tracker/base"
results = "build/flow/results/ihp-sg13g2/pn_tracker/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
# The eco variant's 6_final.gds with the block's fill, from make fill (flow/fill.mk).
gds = "build/fill/eco/pn_tracker.gds"

# DECKS
# The kit's density rules run in make fill-density, not here. The deck cannot leave out TM2.c,
# the global minimum on TopMetal2, which stays empty in the block because it belongs to the chip.
# make fill-density fails on any other rule that the deck or our table of the filled GDS
# reports, and make signoff runs it.
[decks]
density = false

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
# The small views in views/ are copied from make views on the eco variant (make views-commit), and
# a fresh make views must give them again. The CSV files are the pin table, the scan chains and the
# spare table.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/eco/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/eco/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "build/views/eco/*.csv"

# POWER
# The chip grid's feed points are in signoff/pn_tracker.power.toml, which scripts/power_sources.py
# writes from the layout's own TopMetal1 straps.
[power]
workload = "test=workload"
