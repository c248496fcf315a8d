# ECO LEVEL
# The kit update is taken as an ECO on the frozen routed database: the
# router runs eco/eco.tcl on 6_final.odb with the updated kit from
# $(BUILD)/kit, and the flow's GDS step streams the result with the updated
# LEFs. The frozen level's files are read, never written.
ECO_BUILD = $(BUILD)/eco
ECO_RESULTS = $(ECO_BUILD)/results
KIT = $(KIT_DIR)
INSTALLED_CELL_LEFS = $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_LEFS = $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
ECO_MACRO_LIBS = $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)
ECO_SCRIPTS = eco/eco.tcl eco/remap.tcl eco/parasitics.tcl flow/global_route_layers.tcl flow/padding.tcl \
              flow/timing_report.tcl flow/detail_route_hook.tcl

# Setup margin over the ECO's own extraction, and hold margin over the
# constraints' uncertainty, in ps. The frozen constraints already hold the
# macro clock pins 10 ps above sign-off's hold uncertainty. Endpoints under
# the hold margin get one buffer each, as in svu's repair after routing.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 10

.PHONY: eco eco-final

$(ECO_RESULTS)/withdrawn.txt: $(KIT)/notes.txt scripts/eco_check.py
	mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_check.py withdrawn --installed $(INSTALLED_CELL_LEFS) \
	  --updated $(KIT_CELL_LEFS) > $@

$(ECO_RESULTS)/6_final.def: $(FLOW_RESULTS)/final.odb $(ECO_RESULTS)/withdrawn.txt $(ECO_SCRIPTS)
	ECO_START=$(FLOW_RESULTS)/final.odb ECO_SDC=$(FLOW_RESULTS)/final.sdc ECO_KIT=$(KIT) \
	ECO_SLOW_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" \
	ECO_FAST_LIBS="$$(ls $(KIT)/lib/*_FF_*) $(ECO_MACRO_LIBS)" \
	ECO_WITHDRAWN=$(ECO_RESULTS)/withdrawn.txt ECO_OUT=$(ECO_RESULTS) ECO_SCRIPTS=eco \
	ECO_THREADS=$(FLOW_THREADS) ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	LAYER_PARASITICS_FILE=eco/parasitics.tcl SVU_FLOW_SCRIPTS=flow/ REPORTS_DIR=$(ECO_RESULTS) \
	  $(LAYPNR) -exit eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(ECO_BUILD)/eco.log | tail -n 20; exit 1; }
	grep 'FLW-02' $(ECO_BUILD)/eco.log

# Sign-off reads the ECO layout as final.def and final.gds, as at the
# frozen level. The platform adds its own cell LEFs to ADDITIONAL_LEFS, so
# the list is given whole.
eco-final: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	$(ORFS) RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(ECO_BUILD)/logs) \
	  REPORTS_DIR=$(abspath $(ECO_BUILD)/reports) OBJECTS_DIR=$(abspath $(ECO_BUILD)/objects) \
	  TECH_LEF=$(abspath $(KIT_TECH_LEF)) SC_LEF="$(abspath $(KIT_CELL_LEFS))" \
	  ADDITIONAL_LEFS="$(foreach macro,$(SVU_MACROS),$(ASAP7)/lef/$(macro).lef)" do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/final.gds

eco: eco-final

# ECO EQUIVALENCE
# eqcheck proves the ECO netlist equal to the frozen routed netlist, register
# by register, scan chains included. Both use cells whose functions the
# installed Liberty gives, since the update withdraws cells and changes none.
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv

.PHONY: eco-equiv

eco-equiv: $(ECO_RESULTS)/6_final.def
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(FLOW_RESULTS)/final.v $(ECO_EQUIV_DIR)/in/frozen.v
	cp $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/in/eco.v
	{ echo "input_paths: ['in/frozen.v', 'in/eco.v']"; \
	  echo "verilog_design1_top: svu"; \
	  echo "verilog_design2_top: svu"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk_core, clk_axi, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; exit $$status

# REMAP TEST
# The ECO's remap on one instance of each withdrawn AOI and OAI drive and
# some SLVT sequential cells: no withdrawn cell may remain, and eqcheck must
# prove the result equal to the input.
REMAP_DIR = $(ECO_BUILD)/remap_test
REMAP_LIBS = $(SYNTH_LIBS) $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

.PHONY: eco-remap-test eco-remap-test-bad

# $(1) is the folder of the remap script, $(2) the run's folder.
define remap_run
	rm -rf $(2)
	mkdir -p $(2)/in
	REMAP_LEFS="$(TECH_LEF) $(INSTALLED_CELL_LEFS)" REMAP_NETLIST=tests/cases/withdrawn_cells.v \
	REMAP_OUT=$(2)/in/remapped.v ECO_WITHDRAWN=$(ECO_RESULTS)/withdrawn.txt ECO_SCRIPTS=$(1) \
	  $(LAYPNR) -exit eco/remap_test.tcl > $(2)/remap.log 2>&1 || { tail -n 5 $(2)/remap.log; exit 1; }
	grep 'FLW-0204' $(2)/remap.log
	python3 scripts/eco_check.py netlist --withdrawn $(ECO_RESULTS)/withdrawn.txt --netlist $(2)/in/remapped.v
	cp tests/cases/withdrawn_cells.v $(2)/in/original.v
	{ echo "input_paths: ['in/original.v', 'in/remapped.v']"; \
	  echo "verilog_design1_top: withdrawn_cells"; \
	  echo "verilog_design2_top: withdrawn_cells"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(REMAP_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk]"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: 120"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
endef

eco-remap-test: $(ECO_RESULTS)/withdrawn.txt
	$(call remap_run,eco,$(REMAP_DIR))
	cd $$(realpath $(REMAP_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; exit $$status

# The same with an inverter of the table replaced by a buffer: eqcheck must
# find the difference (exit 1).
eco-remap-test-bad: $(ECO_RESULTS)/withdrawn.txt
	rm -rf $(REMAP_DIR)_scripts
	mkdir -p $(REMAP_DIR)_scripts/eco
	cp eco/remap.tcl $(REMAP_DIR)_scripts/eco/
	patch -s -d $(REMAP_DIR)_scripts -p1 < tests/cases/remap_bad.patch
	$(call remap_run,$(REMAP_DIR)_scripts/eco,$(REMAP_DIR)_bad)
	cd $$(realpath $(REMAP_DIR)_bad) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; test $$status -eq 1
