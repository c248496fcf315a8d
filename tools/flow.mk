# BUILD FOLDERS
FLOW_BUILD = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/svu
FLOW_REPORTS = $(FLOW_BUILD)/reports/svu
FLOW_LOGS = $(FLOW_BUILD)/logs/svu
FLOW_FLOORPLAN = $(FLOW_BUILD)/floorplan
FLOW_THREADS ?= 8
comma = ,

# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
CI_FLOW_TOOLS = gatesyn laypnr eqcheck
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
NLDM = $(ASAP7)/lib/NLDM

# SYNTHESIS INPUTS
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/svu_func.sdc
SVU_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
SYNTH_LVT = AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
            SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz
SYNTH_SLVT = AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
             SIMPLE_SLVT_SS_nldm_211120.lib.gz
SYNTH_RVT = $(subst LVT,RVT,$(SYNTH_LVT))
SYNTH_LIBS = $(addprefix $(NLDM)/asap7sc7p5t_,$(SYNTH_LVT) $(SYNTH_SLVT) $(SYNTH_RVT)) \
             $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)

# The platform's own bar list, with DFFHQx4 (no scan twin) and every RVT cell.
# RVT is read only for the port driver that the constraints name. SLVT flops
# and latches are barred because the kit update withdraws them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# SYNTHESIS
.PHONY: synth floorplan place cts grt route final feed-points equiv check-floorplan check-floorplan-bad layout-image flow-clean

synth: $(FLOW_RESULTS)/synth.v

$(FLOW_RESULTS)/synth.v: design.json $(SYNTH_RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	SYNTH_TOP=svu SYNTH_RTL="$(SYNTH_RTL)" SYNTH_INCLUDE="rtl" SYNTH_PARAMS="NUM_BANKS=$(NUM_BANKS)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIRS="/opt/signoff" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT=$(FLOW_RESULTS) SYNTH_REPORTS=$(FLOW_REPORTS) \
	$(GATESYN) --run-record $(FLOW_LOGS)/synth.run.json tools/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1
	{ git rev-parse --short HEAD; git status --short rtl constraints; } > $(FLOW_REPORTS)/synth_commit.txt
	cp $@ $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

# LAYOUT
# The layout steps run in the ORFS make flow with the router as its OpenROAD.
# The synthesized netlist is marked old so that the flow never synthesizes;
# the synthesis rule removes the flow's first database instead.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(abspath $(FLOW_BUILD)) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
       REPORTS_DIR=$(abspath $(FLOW_REPORTS)) LOG_DIR=$(abspath $(FLOW_LOGS)) \
       OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects/svu) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       SVU_NETLIST=$(abspath $(FLOW_RESULTS)/synth.v) SVU_SDC=$(abspath $(FLOW_SDC)) \
       SVU_FLOORPLAN_DIR=$(abspath $(FLOW_FLOORPLAN)) \
       -o $(abspath $(FLOW_RESULTS)/1_2_yosys.v) -o $(abspath $(FLOW_RESULTS)/1_2_yosys.sdc)

TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(SVU_MACROS),$(ASAP7)/lef/$(macro).lef)

$(FLOW_FLOORPLAN)/floorplan.tcl: $(FLOW_RESULTS)/synth.v flow/floorplan.py
	mkdir -p $(FLOW_FLOORPLAN)
	python3 flow/floorplan.py --netlist $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	  $(if $(SVU_HEIGHT),--height $(SVU_HEIGHT)) --out $(FLOW_FLOORPLAN) | tee $(FLOW_REPORTS)/floorplan_plan.rpt

floorplan: $(FLOW_FLOORPLAN)/floorplan.tcl
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

# REPAIR AFTER ROUTING
# flow/route_eco.tcl repairs hold once more on the extracted routed layout,
# as for the revision, and the flow's GDS step streams its result. Sign-off,
# the ECO, the checks and the hand-off views read final.* in the results
# folder. svu routes its resized tree buffers before it reads hold.
FLOW_ROUTE_ECO = $(FLOW_BUILD)/route_eco
# The hold margin stands over the constraints' uncertainty at the fast
# corner. At 5 ps, sign-off read +3.0 to +3.5 ps on svu, svu_1g and svu_b16,
# and the parent's flat timing can read a block's inner hold some picoseconds
# worse than the block alone, so the margin is 10 ps.
FLOW_ROUTE_HOLD_MARGIN ?= 10
FLOW_ROUTE_CLOCK_SLEW ?= 85
FLOW_ROUTE_HOLD_REROUTE ?= 1

$(FLOW_ROUTE_ECO)/6_final.def: $(FLOW_RESULTS)/6_final.odb flow/route_eco.tcl flow/padding.tcl flow/timing_report.tcl \
  flow/detail_route_hook.tcl flow/global_route_layers.tcl flow/parasitics.tcl
	mkdir -p $(FLOW_ROUTE_ECO)
	ROUTE_ECO_START=$(FLOW_RESULTS)/6_final.odb ROUTE_ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ROUTE_ECO_OUT=$(FLOW_ROUTE_ECO) \
	ROUTE_ECO_SLOW_LIBS="$(SYNTH_LIBS)" ROUTE_ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
	ROUTE_ECO_RCX_RULES=$(ASAP7)/rcx_patterns.rules ROUTE_ECO_THREADS=$(FLOW_THREADS) ROUTE_ECO_DONT_USE="$(FLOW_DONT_USE)" \
	ROUTE_ECO_MARGIN=$(FLOW_ROUTE_HOLD_MARGIN) ROUTE_ECO_CLOCK_SLEW=$(FLOW_ROUTE_CLOCK_SLEW) ROUTE_ECO_HOLD_REROUTE=$(FLOW_ROUTE_HOLD_REROUTE) \
	LAYER_PARASITICS_FILE=flow/parasitics.tcl PLATFORM_DIR=$(ASAP7) SVU_FLOW_SCRIPTS=flow/ \
	REPORTS_DIR=$(FLOW_ROUTE_ECO) \
	  $(LAYPNR) -exit flow/route_eco.tcl > $(FLOW_ROUTE_ECO)/route_eco.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(FLOW_ROUTE_ECO)/route_eco.log | tail -n 20; exit 1; }
	grep 'FLW-022' $(FLOW_ROUTE_ECO)/route_eco.log

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory $(FLOW_ROUTE_ECO)/6_final.def
	mkdir -p $(FLOW_ROUTE_ECO)/logs $(FLOW_ROUTE_ECO)/reports $(FLOW_ROUTE_ECO)/objects
	$(ORFS) RESULTS_DIR=$(abspath $(FLOW_ROUTE_ECO)) LOG_DIR=$(abspath $(FLOW_ROUTE_ECO)/logs) \
	  REPORTS_DIR=$(abspath $(FLOW_ROUTE_ECO)/reports) OBJECTS_DIR=$(abspath $(FLOW_ROUTE_ECO)/objects) do-gds
	for kind in def gds odb v sdc; do cp $(FLOW_ROUTE_ECO)/6_final.$$kind $(FLOW_RESULTS)/final.$$kind; done

# The sign-off configuration holds these points under [power].
feed-points: $(FLOW_RESULTS)/final.def
	python3 flow/feed_points.py --def $< --out $(FLOW_RESULTS)/feed_points.toml

# EQUIVALENCE
# eqcheck proves the placed netlist, scan chains stitched, against the RTL
# with scan_en held low. The scan outputs are taken off both sides, since the
# RTL ties them low. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real build folder with its inputs in in/.
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_WALL ?= 600

equiv: $(FLOW_RESULTS)/placed.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top svu $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_BANKS=$(NUM_BANKS) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/remove_ports.py $< --top svu --port scan_out -o $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW_RESULTS)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: svu"; \
	  echo "verilog_design2_top: svu"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_axi, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; exit $$status

# VERDICTS
# The checker's verdict line in the log $(1), and whether the verdict $(1)
# is no answer, for the CI step that lists misses.
equiv_verdict = grep -h -m 1 '\] Verdict: ' $(1) | sed 's/.*Verdict: //' | cut -c 1-120
equiv_no_answer = echo "$(1)" | grep -q '^INCONCLUSIVE'

# PLACED AGAINST SYNTHESIZED
# eqcheck proves the placed netlist, scan chains stitched, equal to the
# synthesized one register by register, with scan_en held low and the scan
# outputs taken off both. This covers scan, placement and repair where the
# proof against the RTL ends inconclusive. The golden and candidate may be
# moved, as for the metal-only ECO's edited netlist.
EQUIV_PLACED_DIR = $(FLOW_BUILD)/equiv_placed
EQUIV_PLACED_GOLDEN ?= $(FLOW_RESULTS)/synth.v
EQUIV_PLACED_WALL ?= 900

.PHONY: equiv-placed

equiv-placed: $(FLOW_RESULTS)/placed.v
	test -f $(EQUIV_PLACED_GOLDEN)
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	python3 tools/remove_ports.py $(EQUIV_PLACED_GOLDEN) --top svu --port scan_out -o $(EQUIV_PLACED_DIR)/in/synth.v
	python3 tools/remove_ports.py $< --top svu --port scan_out -o $(EQUIV_PLACED_DIR)/in/placed.v
	{ echo "input_paths: [in/synth.v, in/placed.v]"; \
	  echo "verilog_design1_top: svu"; \
	  echo "verilog_design2_top: svu"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "clock: [clk_core, clk_axi, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_PLACED_WALL)"; \
	  echo "report_json: report.json"; } > $(EQUIV_PLACED_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PLACED_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep '\] Verdict' eqcheck.log || tail -n 5 eqcheck.log; exit $$status

# CHECKS AND PICTURE
check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/placed.def --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEFS) --config flow/config.mk

# The check must reject this layout with exactly the failures and details
# listed beside it.
check-floorplan-bad:
	mkdir -p $(FLOW_REPORTS)
	-python3 scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEFS) --config flow/config.mk > $(FLOW_REPORTS)/check_floorplan_bad.txt
	cat $(FLOW_REPORTS)/check_floorplan_bad.txt
	grep -v '^PASS' $(FLOW_REPORTS)/check_floorplan_bad.txt | sed '/^FAIL /s/ (.*//' \
	  | diff tests/cases/check_floorplan_bad.fails -

layout-image: $(FLOW_RESULTS)/final.def
	python3 flow/layout_image.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) --out doc/layout.png

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_FLOORPLAN) $(FLOW_BUILD)/objects
