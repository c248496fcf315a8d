include = ["signoff/svu_lp.limits.toml", "signoff/svu.common.toml", "signoff/updated_kit.toml",
           "signoff/svu.modes.toml", "signoff/svu_lp.feed_points.toml"]
name = "svu_lp"

# The revision's design description and RTL are written by make (mk/lp.mk)
# from the released RTL and rtl/svu_lp.patch.
design = "build/svu_lp/design.json"
patience = 4                        # about 63,000 synthesized cells, 17 macros

[vars]
layout = "final"

# A placed layout is read with -D layout=placed.
[files]
synth = "build/svu_lp/results/synth.v"
def = "build/svu_lp/results/$layout.def"
gds = "build/svu_lp/results/final.gds"

# OUTLINE AND PINS
# The revision drops into the place of svu in the parent, so its outline,
# pins, pin order and pin layers are those of the routed svu. The macro
# places are held by the project's own check (make check-macros-lp), since
# this table has no entry for them.
[frozen]
start = "build/flow/results/svu/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision replaces svu in the same place of the parent, so it keeps the outline, the pins, their layers and their order"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, so the synthesized netlist has unconnected scan ports"

# OUTLINE
[[goal]]
figure = "die_width_um"
min = 313.2
max = 313.2

[[goal]]
figure = "die_height_um"
min = 156.6
max = 156.6
