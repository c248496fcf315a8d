# LOW-POWER REVISION SVU_LP
# The revision builds in a folder of its own from a copy of the released RTL
# to which rtl/svu_lp.patch is applied: every macro clock pin behind a clock
# gate of its own. The released RTL files are not touched.
LP_BUILD = $(BUILD)/svu_lp
LP_RESULTS = $(LP_BUILD)/results
LP_REPORTS = $(LP_BUILD)/reports
LP_LOGS = $(LP_BUILD)/logs
LP_FLOORPLAN = $(LP_BUILD)/floorplan
LP_THREADS ?= 6
LP_SDC = constraints/svu_func.sdc
LP_SDC_FILES = $(LP_SDC) constraints/svu_common.sdc
LP_PDN = flow/pdn.tcl

# DESIGN DESCRIPTION
# Every RTL file is copied and patched, and the patch adds the macro gate.
LP_RTL_DIR = $(LP_BUILD)/rtl
LP_FILES = $(shell python3 -c 'import json; files = json.load(open("design.json"))["files"]; \
  at = files.index("rtl/svu_clock_gate.sv") + 1; print(" ".join(files[:at] + ["rtl/svu_macro_clock_gate.sv"] + files[at:]))')
LP_RTL = $(addprefix $(LP_BUILD)/,$(LP_FILES))

$(LP_RTL_DIR)/patched.txt: $(wildcard rtl/*.sv) rtl/svu_lp.patch
	rm -rf $(LP_RTL_DIR)
	mkdir -p $(LP_RTL_DIR)
	cp rtl/*.sv $(LP_RTL_DIR)/
	patch --quiet -p1 -d $(LP_BUILD) < rtl/svu_lp.patch
	sha256sum rtl/svu_lp.patch > $@

$(LP_RTL): $(LP_RTL_DIR)/patched.txt

$(LP_BUILD)/design.json: design.json $(LP_RTL_DIR)/patched.txt
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = sys.argv[2:]; json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(LP_RTL)

.PHONY: design-lp

design-lp: $(LP_BUILD)/design.json

# FEED POINTS
# The revision sits on the grid of svu and takes its feed points, which
# signoff/svu.design.toml holds beside svu's design description.
signoff/svu_lp.feed_points.toml: signoff/svu.design.toml
	{ echo "# Written by make feed-points-lp from signoff/svu.design.toml: the feed points of svu."; \
	  sed -n '/^\[power\]/,$$p' $<; } > $@

.PHONY: feed-points-lp

feed-points-lp: signoff/svu_lp.feed_points.toml

# MACRO PLACEMENT
# The macros stand where they stand in svu: each macro's line in the placed
# DEF, place and orientation, equals its line in svu's final DEF.
LP_MACRO_START ?= $(FLOW_RESULTS)/final.def

.PHONY: check-macros-lp check-macros-lp-bad

check-macros-lp: $(LP_RESULTS)/placed.def
	python3 scripts/check_macros.py --start $(LP_MACRO_START) --def $<

check-macros-lp-bad:
	mkdir -p $(LP_BUILD)/checks
	python3 tests/cases/lp_macros_bad.py $(LP_MACRO_START) -o $(LP_BUILD)/checks/macros_bad.def
	python3 scripts/check_macros.py --start $(LP_MACRO_START) --def $(LP_BUILD)/checks/macros_bad.def \
	  > $(LP_BUILD)/checks/macros_bad.txt; status=$$?; cat $(LP_BUILD)/checks/macros_bad.txt; test $$status -eq 1
	diff tests/cases/lp_macros_bad.fails $(LP_BUILD)/checks/macros_bad.txt

# PICTURE
LP_IMAGE_DEF ?= $(LP_RESULTS)/final.def

.PHONY: layout-image-lp

layout-image-lp:
	python3 flow/layout_image.py --def $(LP_IMAGE_DEF) --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) --spares \
	  --out doc/layout_lp.png
