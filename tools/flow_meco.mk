# METAL-ONLY ECO SVU_LP_MECO
# Synthesis of the ECO's RTL gives the netlist that sign-off proves the
# edit against. The edit runs on svu_lp's final database (eco/meco_edit.tcl),
# the equivalence checker proves the edited netlist equal to the
# resynthesized RTL before any routing, the changed nets are routed in a
# scratch session with every other net held (eco/meco_route.tcl), and their
# wires are spliced into the edited DEF. The flow's GDS step streams it.
MECO_THREADS ?= 4
MECO_LAYERS ?= M2-M4

# A Tcl script in the router, for the project's own readings of a layout
ROUTER_SCRIPT = $(LAYPNR) -exit
MECO_BASE = $(LP_RESULTS)/final

.PHONY: synth-meco meco-edit meco-edit-equiv meco-route meco-final meco

synth-meco: $(MECO_RESULTS)/synth.v

$(MECO_RESULTS)/synth.v: $(MECO_BUILD)/design.json $(MECO_RTL) $(LP_SDC_FILES) tools/synth.tcl $(KIT_DIR)/notes.txt
	mkdir -p $(MECO_RESULTS) $(MECO_BUILD)/reports $(MECO_BUILD)/logs
	SYNTH_TOP=svu SYNTH_RTL="$(MECO_RTL)" SYNTH_INCLUDE="$(MECO_RTL_DIR)" SYNTH_PARAMS="" \
	SYNTH_SDC=$(LP_SDC) SYNTH_SDC_DIRS="/opt/signoff constraints" SYNTH_LIBS="$(G1_SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_THREADS=$(MECO_THREADS) \
	SYNTH_OUT=$(MECO_RESULTS) SYNTH_REPORTS=$(MECO_BUILD)/reports \
	$(GATESYN) --run-record $(MECO_BUILD)/logs/synth.run.json tools/synth.tcl > $(MECO_BUILD)/logs/synth.log 2>&1
	{ git rev-parse --short HEAD; git status --short rtl eco constraints; } > $(MECO_BUILD)/reports/synth_commit.txt

# EDIT
$(MECO_EDIT)/edit.def: $(MECO_BASE).odb eco/meco_edit.tcl
	rm -rf $(MECO_EDIT)
	mkdir -p $(MECO_EDIT)
	MECO_START=$(MECO_BASE).odb MECO_SDC=$(MECO_BASE).sdc MECO_OUT=$(MECO_EDIT) \
	MECO_LIBS="$$(ls $(KIT)/lib/*_SS_*) $(ECO_MACRO_LIBS)" \
	  $(LAYPNR) -exit eco/meco_edit.tcl > $(MECO_EDIT)/edit.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(MECO_EDIT)/edit.log | tail -n 20; exit 1; }
	grep -E '^(polarity|spares used)' $(MECO_EDIT)/edit.rpt

meco-edit: $(MECO_EDIT)/edit.def

# The edited netlist against the resynthesized RTL, before routing. The
# synthesis stages of the ECO's RTL are the hints, as for the other levels.
MECO_EQUIV = SYNTH_RTL="$(MECO_RTL)" NUM_BANKS=12 SYNTH_LIBS="$(abspath $(G1_SYNTH_LIBS))" FLOW_THREADS=$(MECO_THREADS)

$(MECO_EDIT)/placed.v: $(MECO_EDIT)/edit.def $(MECO_RESULTS)/synth.v
	cp $(MECO_EDIT)/edit.v $@
	rm -rf $(MECO_EDIT)/stages
	cp -r $(MECO_RESULTS)/stages $(MECO_EDIT)/stages

meco-edit-equiv: $(MECO_EDIT)/placed.v
	$(MAKE) --no-print-directory equiv FLOW_RESULTS=$(MECO_EDIT) EQUIV_DIR=$(MECO_BUILD)/checks/edit_equiv $(MECO_EQUIV)

# ROUTING OF THE CHANGED NETS
# Two passes on M2 to M4: the new and rerouted nets and the tapped nets with
# wires on M4 and below, and then the branches of the tapped nets with wires
# above M4, with every other wire held.
MECO_HIGH_TOP = M4

# $(1) the pass's folder, $(2) its DEF, $(3) the kinds of changed net it routes, $(4) its top layer
define meco_route_pass
	rm -rf $(1)
	mkdir -p $(1)
	MECO_DEF=$(2) MECO_CHANGED_NETS=$(MECO_EDIT)/changed_nets.txt MECO_KINDS="$(3)" MECO_OUT=$(1) \
	MECO_LEFS="$(KIT_TECH_LEF) $(G1_CELL_LEFS)" MECO_LAYERS=$(MECO_LAYERS) MECO_TOP_LAYER=$(4) \
	MECO_THREADS=$(MECO_THREADS) \
	  $(LAYPNR) -exit eco/meco_route.tcl > $(1)/route.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING FLW)' $(1)/route.log | tail -n 20; exit 1; }
	grep 'FLW-014' $(1)/route.log
	python3 eco/splice_nets.py --edit $(2) --routed $(1)/routed_scratch.def --nets $(MECO_EDIT)/changed_nets.txt \
	  --kinds $(3) -o $(1)/spliced.def
endef

$(MECO_ROUTE)/high/spliced.def: $(MECO_EDIT)/edit.def eco/meco_route.tcl eco/splice_nets.py
	rm -rf $(MECO_ROUTE)
	$(call meco_route_pass,$(MECO_ROUTE)/low,$(MECO_EDIT)/edit.def,reroute extend,$(lastword $(subst -, ,$(MECO_LAYERS))))
	$(call meco_route_pass,$(MECO_ROUTE)/high,$(MECO_ROUTE)/low/spliced.def,extend_high,$(MECO_HIGH_TOP))

meco-route: $(MECO_ROUTE)/high/spliced.def

# RESULT
# The spliced DEF is read back once to write the database and the netlist,
# and the flow's GDS step streams it with the updated kit's LEFs.
$(MECO_RESULTS)/6_final.def: $(MECO_ROUTE)/high/spliced.def eco/meco_result.tcl
	mkdir -p $(MECO_RESULTS)
	MECO_DEF=$< MECO_LEFS="$(KIT_TECH_LEF) $(G1_CELL_LEFS)" MECO_OUT=$(MECO_RESULTS) \
	  $(LAYPNR) -exit eco/meco_result.tcl > $(MECO_BUILD)/logs/result.log 2>&1 \
	  || { tail -n 20 $(MECO_BUILD)/logs/result.log; exit 1; }
	cp $(MECO_BASE).sdc $(MECO_RESULTS)/6_final.sdc

meco-final: $(MECO_RESULTS)/6_final.def
	mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports $(MECO_BUILD)/objects
	$(ORFS_LP) RESULTS_DIR=$(abspath $(MECO_RESULTS)) LOG_DIR=$(abspath $(MECO_BUILD)/logs) \
	  REPORTS_DIR=$(abspath $(MECO_BUILD)/reports) OBJECTS_DIR=$(abspath $(MECO_BUILD)/objects) do-gds
	for kind in def gds odb v sdc; do cp $(MECO_RESULTS)/6_final.$$kind $(MECO_RESULTS)/final.$$kind; done

meco: meco-final
