include = ["signoff/svu.limits.toml", "signoff/svu.common.toml", "signoff/svu.design.toml", "signoff/updated_kit.toml", "signoff/svu.modes.toml"]
name = "svu_eco"

# The ECO netlist is compared with the frozen routed netlist, which already
# holds the scan chains.
[files]
synth = "build/flow/results/svu/final.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# FROZEN
# Macro places and orientations are held by the project's ECO check
# (make eco-check), since this table has no entry for them.
[frozen]
start = "build/flow/results/svu/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is an ECO on the frozen database: outline, pins and their order stay, and the logic changes only by sizing and buffering"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist that the ECO netlist is compared with holds the chains that placement stitched"

# ECO TARGETS
# The ECO recovers timing in place: it keeps the setup margin that its own
# repair works to (20 ps) and adds little area. The frozen layout's cell area
# was 12,637.8 um2 in runs/signoff_04.rst; the bound leaves about 3% for the
# rebuilt cells, the resized cells and the hold buffers.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "cell_area_um2"
max = 13000.0
