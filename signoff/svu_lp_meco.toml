include = ["signoff/svu_lp_meco.limits.toml", "signoff/svu.common.toml", "signoff/updated_kit.toml",
           "signoff/svu.modes.toml", "signoff/svu_lp.feed_points.toml"]
name = "svu_lp_meco"

# The ECO's design description, RTL and bench are written by make
# (mk/meco.mk) from svu_lp's and the patches in eco/.
design = "build/svu_lp_meco/design.json"
patience = 4                        # as svu_lp, whose database the ECO edits

# The netlist is the resynthesized RTL of the ECO, which the edited layout
# must equal.
[files]
synth = "build/svu_lp_meco/results/synth.v"
def = "build/svu_lp_meco/results/final.def"
gds = "build/svu_lp_meco/results/final.gds"

# FROZEN BASE
# The fix is made in metal on svu_lp's final layout: every cell, fill and
# tap stays where it is, and so do the clock tree, the ports, pins and
# outline. The changed nets are routed on M2 to M4 over the pins on M1, so
# every layer from V4 up is held as well.
[frozen]
start = "build/svu_lp/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on svu_lp's base: the fix uses spare cells that the base holds and changes wiring on M1 to M4 only"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during svu_lp's placement, so the synthesized netlist has unconnected scan ports"

# OUTLINE
[[goal]]
figure = "die_width_um"
min = 313.2
max = 313.2

[[goal]]
figure = "die_height_um"
min = 156.6
max = 156.6
