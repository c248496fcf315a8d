# SPEED GRADE SVU_1G
# The grade builds in a folder of its own, beside the 1.0 layouts.
G1_BUILD = $(BUILD)/svu_1g
G1_RESULTS = $(G1_BUILD)/results
G1_REPORTS = $(G1_BUILD)/reports
G1_LOGS = $(G1_BUILD)/logs
G1_FLOORPLAN = $(G1_BUILD)/floorplan
# The grade's flow runs beside the frozen flow's 8 threads, pinned at 6.
G1_THREADS ?= 6
G1_SDC = constraints/svu_1g_func.sdc
G1_SDC_FILES = $(G1_SDC) constraints/svu_func.sdc constraints/svu_common.sdc

# TIMING BY PART
# The setup slack of each part of the placed grade at the slow corner, with
# scan flops, clock gates, OCV and the grade's uncertainty, on wires
# estimated from the placement (ideal clocks).
G1_PART_LIBS = $(wildcard $(KIT_DIR)/lib/*_SS_*) $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)
G1_PART_SLACK_MAX ?= 300                    # ps, the unit of the kit's Liberty

.PHONY: placed-parts-1g

# $(1) is the level's build folder, $(2) its constraints, $(3) its name and
# $(4) its bank count. Endpoints up to $(5) ps of slack are listed.
placed_parts = PART_LEFS="$(KIT_TECH_LEF) $(G1_CELL_LEFS)" PART_LIBS="$(G1_PART_LIBS)" PART_DEF=$(1)/results/placed.def \
	PART_SDC=$(2) PART_PARASITICS=flow/parasitics_1g.tcl SVU_KIT=$(KIT_DIR) \
	PART_OUT=$(1)/reports/placed_parts.tsv PART_SLACK_MAX=$(5) \
	  openroad -no_splash -exit scripts/part_timing.tcl > $(1)/logs/placed_parts.log 2>&1 \
	  || { tail -n 5 $(1)/logs/placed_parts.log; exit 1; }; \
	grep '^PART_TIMING' $(1)/logs/placed_parts.log; \
	python3 scripts/part_slack.py $(1)/reports/placed_parts.tsv --banks $(4) \
	  --title "setup slack by part of the placed $(3), func at SS, ideal clocks" > $(1)/reports/placed_parts.rst; \
	cat $(1)/reports/placed_parts.rst

placed-parts-1g: $(G1_RESULTS)/placed.def
	$(call placed_parts,$(G1_BUILD),$(G1_SDC),svu_1g,12,$(G1_PART_SLACK_MAX))

# OWN CHECKS OF THE GRADE
# The checks of svu, run on the grade's layout and netlists. The shift
# clocks of the two grades are the same, so the scan shift reads svu's
# shift constraints.
G1_LAYOUT = $(G1_BUILD)/eco

.PHONY: check-floorplan-1g withdrawn-1g equiv-1g equiv-placed-1g scan-shift-1g reset-x-netlist-1g

check-floorplan-1g:
	python3 scripts/check_floorplan.py --def $(G1_RESULTS)/placed.def --tech-lef $(KIT_TECH_LEF) \
	  --lef $(G1_CELL_LEFS) --config flow/config.mk

withdrawn-1g: $(BUILD)/eco/results/withdrawn.txt
	for netlist in $(G1_RESULTS)/synth.v $(G1_LAYOUT)/6_final.v; do \
	  python3 scripts/eco_check.py netlist --withdrawn $(ECO_RESULTS)/withdrawn.txt --netlist $$netlist || exit 1; \
	done

equiv-1g:
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(G1_RESULTS) EQUIV_DIR=$(G1_BUILD)/equiv \
	  SYNTH_LIBS="$(abspath $(G1_SYNTH_LIBS))"

equiv-placed-1g:
	$(MAKE) --no-print-directory equiv-placed FLOW_RESULTS=$(G1_RESULTS) EQUIV_PLACED_DIR=$(G1_BUILD)/equiv_placed \
	  SYNTH_LIBS="$(abspath $(G1_SYNTH_LIBS))"

scan-shift-1g:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(G1_LAYOUT)/6_final.v \
	  SCAN_CHAINS=$(G1_RESULTS)/scan_chains.txt SCAN_DIR=$(BUILD)/scan_1g

reset-x-netlist-1g:
	$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(G1_RESULTS)/synth.v RESET_X_DIR=$(BUILD)/reset_x_1g

# IR SHARE
# Sign-off holds VSS to the grade's limit. VDD is held here to the share
# that svu takes of it (doc/integration.rst), read from the same run. The
# bad case is the first run on the grid of svu, which must fail.
G1_VDD_SHARE = 1.31

.PHONY: ir-share-1g ir-share-1g-bad

ir-share-1g:
	python3 scripts/ir_share.py $(BUILD)/signoff/svu_1g/report.json --net VDD --max-pct $(G1_VDD_SHARE)

ir-share-1g-bad:
	mkdir -p $(G1_BUILD)
	python3 scripts/ir_share.py tests/cases/ir_share_bad.json --net VDD --max-pct $(G1_VDD_SHARE) \
	  > $(G1_BUILD)/ir_share_bad.txt; status=$$?; cat $(G1_BUILD)/ir_share_bad.txt; \
	  test $$status -eq 1 && grep -q '^FAIL VDD drop 1.5059 %' $(G1_BUILD)/ir_share_bad.txt

# PICTURE
.PHONY: layout-image-1g

layout-image-1g:
	python3 flow/layout_image.py --def $(G1_LAYOUT)/final.def --tech-lef $(KIT_TECH_LEF) --lef $(G1_CELL_LEFS) \
	  --out doc/layout_1g.png
