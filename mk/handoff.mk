# HAND-OFF VIEWS
# make handoff writes the views of each level into $(HANDOFF)/LEVEL from the
# level's routed layout and its sign-off run, which HANDOFF_SIGNOFF may move
# to another folder of runs. The views are never committed.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS ?= svu svu_eco svu_1g svu_b16 svu_lp svu_lp_meco
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_JOBS ?= 2

# Layout and kit of each level. Paths that rules name are written out here,
# since the flow's make include is read after this one.
HANDOFF_MACRO_LEFS = $(foreach macro,$(SVU_MACROS),$(ASAP7)/lef/$(macro).lef)
HANDOFF_MACRO_LIBS = $(foreach macro,$(SVU_MACROS),$(NLDM)/$(macro).lib)
HANDOFF_LAYOUT_svu = $(BUILD)/flow/results/svu
HANDOFF_DB_svu = $(HANDOFF_LAYOUT_svu)/final.odb
HANDOFF_LEFS_svu = $(TECH_LEF) $(INSTALLED_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu = $(NLDM)
HANDOFF_KIT_svu =
HANDOFF_LAYOUT_svu_eco = $(BUILD)/eco/results
HANDOFF_DB_svu_eco = $(HANDOFF_LAYOUT_svu_eco)/eco.odb
HANDOFF_LEFS_svu_eco = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu_eco = $(KIT)/lib
HANDOFF_KIT_svu_eco = $(BUILD)/kit/notes.txt
HANDOFF_LAYOUT_svu_1g = $(BUILD)/svu_1g/eco
HANDOFF_DB_svu_1g = $(HANDOFF_LAYOUT_svu_1g)/eco.odb
HANDOFF_LEFS_svu_1g = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu_1g = $(KIT)/lib
HANDOFF_KIT_svu_1g = $(BUILD)/kit/notes.txt
HANDOFF_LAYOUT_svu_b16 = $(B16_RESULTS)
HANDOFF_DB_svu_b16 = $(HANDOFF_LAYOUT_svu_b16)/final.odb
HANDOFF_LEFS_svu_b16 = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu_b16 = $(KIT)/lib
HANDOFF_KIT_svu_b16 = $(BUILD)/kit/notes.txt
HANDOFF_LAYOUT_svu_lp = $(BUILD)/svu_lp/results
HANDOFF_DB_svu_lp = $(HANDOFF_LAYOUT_svu_lp)/final.odb
HANDOFF_LEFS_svu_lp = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu_lp = $(KIT)/lib
HANDOFF_KIT_svu_lp = $(BUILD)/kit/notes.txt
HANDOFF_LAYOUT_svu_lp_meco = $(BUILD)/svu_lp_meco/results
HANDOFF_DB_svu_lp_meco = $(HANDOFF_LAYOUT_svu_lp_meco)/final.odb
HANDOFF_LEFS_svu_lp_meco = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(HANDOFF_MACRO_LEFS)
HANDOFF_LIB_DIR_svu_lp_meco = $(KIT)/lib
HANDOFF_KIT_svu_lp_meco = $(BUILD)/kit/notes.txt

# Outline height of each level; the width is twice the height, and the
# notch is the top right quarter of the width and two fifths of the height.
HANDOFF_HEIGHT_svu = $(SVU_HEIGHT)
HANDOFF_HEIGHT_svu_eco = $(SVU_HEIGHT)
HANDOFF_HEIGHT_svu_1g = $(SVU_HEIGHT)
HANDOFF_HEIGHT_svu_b16 = $(B16_HEIGHT)
HANDOFF_HEIGHT_svu_lp = $(SVU_HEIGHT)
HANDOFF_HEIGHT_svu_lp_meco = $(SVU_HEIGHT)

# Modes as the sign-off configurations read them (signoff/svu.modes.toml,
# signoff/svu_1g.modes.toml; the derivative, the revision and its ECO read those of svu)
HANDOFF_SDC_func_svu = constraints/svu_func.sdc
HANDOFF_SDC_shift_svu = constraints/svu_shift.sdc
HANDOFF_SDC_func_svu_eco = constraints/svu_func.sdc
HANDOFF_SDC_shift_svu_eco = constraints/svu_shift.sdc
HANDOFF_SDC_func_svu_1g = constraints/svu_1g_func.sdc
HANDOFF_SDC_shift_svu_1g = constraints/svu_1g_shift.sdc
HANDOFF_SDC_func_svu_b16 = constraints/svu_func.sdc
HANDOFF_SDC_shift_svu_b16 = constraints/svu_shift.sdc
HANDOFF_SDC_func_svu_lp = constraints/svu_func.sdc
HANDOFF_SDC_shift_svu_lp = constraints/svu_shift.sdc
HANDOFF_SDC_func_svu_lp_meco = constraints/svu_func.sdc
HANDOFF_SDC_shift_svu_lp_meco = constraints/svu_shift.sdc
HANDOFF_VARS_func = scan_controls held
HANDOFF_VARS_shift =

# The rules below work on one level, HANDOFF_LEVEL, in a make of its own.
HANDOFF_LEVEL ?= svu
HANDOFF_DIR = $(HANDOFF)/$(HANDOFF_LEVEL)
HANDOFF_TMP = $(HANDOFF_WORK)/$(HANDOFF_LEVEL)
HANDOFF_RUN = $(HANDOFF_SIGNOFF)/$(HANDOFF_LEVEL)
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_LEVEL))
HANDOFF_DB = $(HANDOFF_DB_$(HANDOFF_LEVEL))
HANDOFF_LEFS = $(HANDOFF_LEFS_$(HANDOFF_LEVEL))

# Libraries of a corner. OpenSTA passes no clock edge through an integrated
# clock gate while its enable or test enable is held at 1 under the kit's
# when condition, so in the shift mode the registers behind every gate went
# untimed and the mean clock arrival moved. The sequential libraries are
# therefore read from copies without that condition, as sign-off reads them.
HANDOFF_LIBS_DONE = $(HANDOFF_TMP)/lib/done
handoff_libs = $(foreach family,AO INVBUF OA SIMPLE,$(foreach flavour,LVT SLVT RVT, \
                 $(HANDOFF_LIB_DIR_$(HANDOFF_LEVEL))/asap7sc7p5t_$(family)_$(flavour)_$(1)_nldm_$(KIT_RELEASE_$(family)))) \
               $(foreach flavour,LVT SLVT RVT,$(HANDOFF_TMP)/lib/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_$(KIT_RELEASE_SEQ)) \
               $(HANDOFF_MACRO_LIBS)

HANDOFF_FILES = svu.gds svu.v svu_physical.v svu.lef \
                $(foreach corner,$(HANDOFF_CORNERS),svu_$(corner).spef svu_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),svu_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-level handoff-reports handoff-check handoff-check-bad

handoff:
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-level HANDOFF_LEVEL=$$level || exit 1; \
	done

handoff-level: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) handoff-reports
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --level $(HANDOFF_LEVEL) --signoff $(HANDOFF_RUN) \
	  --layout $(HANDOFF_LAYOUT)/final.def --lef $(HANDOFF_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) $(call handoff_libs,$(corner))) \
	  --source svu.gds="layout flow, $(HANDOFF_LAYOUT)/final.gds" \
	  $(foreach corner,$(HANDOFF_CORNERS),--source svu_$(corner).spef="sign-off run, parasitics/$(corner).spef") \
	  --source reports="sign-off run" --source eco/changes.txt="make eco-changes" --source eco="checkout, eco/"

# COPIES
$(HANDOFF_DIR)/svu.gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/svu_%.spef: $(HANDOFF_RUN)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LIBS_DONE): $(HANDOFF_KIT_$(HANDOFF_LEVEL))
	mkdir -p $(@D)
	for library in $(foreach flavour,LVT SLVT RVT,$(foreach corner,$(HANDOFF_CORNERS), \
	                 asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_$(KIT_RELEASE_SEQ))); do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $(HANDOFF_LIB_DIR_$(HANDOFF_LEVEL))/$$library > $(@D)/$$library || exit 1; \
	done
	touch $@

# The sign-off run's setup and hold reports of every mode and corner, its
# drop reports with the voltage at every supply pin, and at the ECO level
# the ECO scripts and change list.
handoff-reports:
	rm -rf $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/eco
	mkdir -p $(HANDOFF_DIR)/reports/timing $(HANDOFF_DIR)/reports/ir
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for report in setup hold; do \
	      cp $(HANDOFF_RUN)/timing/$$mode/$$corner/$$report.rpt \
	        $(HANDOFF_DIR)/reports/timing/$${mode}_$${corner}_$$report.rpt || exit 1; \
	    done; \
	  done; \
	done
	ls $(HANDOFF_RUN)/ir/*.log > /dev/null
	for log in $(HANDOFF_RUN)/ir/*.log; do \
	  net=$$(basename $$log .log); \
	  cp $$log $(HANDOFF_DIR)/reports/ir/$$net.rpt && \
	  cp $(HANDOFF_RUN)/ir/$$net.voltage.csv $(HANDOFF_DIR)/reports/ir/ || exit 1; \
	done
	$(if $(filter svu_eco,$(HANDOFF_LEVEL)), \
	  $(MAKE) --no-print-directory eco-changes && \
	  mkdir -p $(HANDOFF_DIR)/eco && cp eco/*.tcl $(BUILD)/eco/changes.txt $(HANDOFF_DIR)/eco/)

# STANDALONE CONSTRAINTS
# Each mode's constraints are read as sign-off reads them, on the routed
# netlist with the run's parasitics, and written out with every port delay
# resolved at one corner. OpenROAD's timer reads them, since the helper's
# mean clock arrival needs its inner commands to pick the reference register
# that sign-off picks. The slack of every endpoint and the clock arrivals
# that the port delays take in are kept for the check.
$(HANDOFF_DIR)/svu_%.sdc: $(HANDOFF_DIR)/svu.v $(HANDOFF_DIR)/svu_SS.spef $(HANDOFF_DIR)/svu_TT.spef \
                          $(HANDOFF_DIR)/svu_FF.spef $(HANDOFF_LIBS_DONE) \
                          flow/handoff_sdc.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_TMP)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(handoff_corner))" HANDOFF_NETLIST=$(HANDOFF_DIR)/svu.v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/svu_$(handoff_corner).spef HANDOFF_CORNER=$(handoff_corner) HANDOFF_MODE=$(handoff_mode) \
	HANDOFF_CONSTRAINTS=constraints HANDOFF_SDC="$(HANDOFF_SDC_$(handoff_mode)_$(HANDOFF_LEVEL))" HANDOFF_VARS="$(HANDOFF_VARS_$(handoff_mode))" \
	HANDOFF_SLACK=$(HANDOFF_TMP)/svu_$*.slack HANDOFF_ARRIVAL=$(HANDOFF_TMP)/svu_$*.arrival HANDOFF_OUT=$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_TMP)/sdc_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_TMP)/sdc_$*.log; exit 1; }

handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

# The timing models are written from the functional constraints less their
# drivers, since the model writer would count the clock pin's driver into
# every arc.
$(HANDOFF_TMP)/model_%.sdc: $(HANDOFF_DIR)/svu_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

.PRECIOUS: $(HANDOFF_TMP)/model_%.sdc

# CHECK
# Every view of each level must be present and read back: see
# scripts/handoff_check.py for the items.
handoff_check = python3 scripts/handoff_check.py --height $(HANDOFF_HEIGHT_$(1)) --jobs $(HANDOFF_JOBS) \
                --layer-map $(ASAP7)/KLayout/asap7.lyt

handoff-check:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level)) check --folder $(HANDOFF)/$(level) \
	  --reference $(HANDOFF_WORK)/$(level) || status=1; ) \
	exit $$status

# Each case of tests/cases/handoff_bad.toml spoils one copy of a level's
# views, and the check must fail on exactly the items it names. The cases
# run on the frozen level, on the derivative, whose notch lies elsewhere, and
# on the low-power revision and its metal-only ECO, whose views are new.
HANDOFF_BAD_LEVELS = svu svu_b16 svu_lp svu_lp_meco

# The levels run side by side, each with its own log, which is printed
# once all have ended.
handoff-check-bad:
	mkdir -p $(HANDOFF_WORK)
	pids=""; \
	$(foreach level,$(HANDOFF_BAD_LEVELS),{ $(call handoff_check,$(level)) bad --cases tests/cases/handoff_bad.toml \
	  --folder $(HANDOFF)/$(level) --reference $(HANDOFF_WORK)/$(level) --work $(HANDOFF_WORK)/bad_$(level) \
	  > $(HANDOFF_WORK)/bad_$(level).log 2>&1; } & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach level,$(HANDOFF_BAD_LEVELS),echo "cases on $(level)"; cat $(HANDOFF_WORK)/bad_$(level).log; ) \
	exit $$status

# MACRO CLOCK ARRIVALS
# The clock arrival and slew at each macro clock pin, read from a level's
# hand-off netlist, parasitics and functional constraints, one corner a
# session, for the integration notes. The table goes beside the level's
# sign-off run, since the hand-off folder holds only what its manifest lists.
MACRO_ARRIVAL_LEVELS ?= svu svu_lp

.PHONY: macro-clock-arrivals macro-clock-arrivals-level

macro-clock-arrivals:
	for level in $(MACRO_ARRIVAL_LEVELS); do \
	  $(MAKE) --no-print-directory macro-clock-arrivals-level HANDOFF_LEVEL=$$level || exit 1; \
	done

macro-clock-arrivals-level: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TMP)/macro_clocks_$(corner).tsv)
	{ head -n 1 $<; for table in $^; do tail -n +2 $$table; done; } > $(HANDOFF_RUN)/macro_clocks.tsv

# A level has 22 macro clock pins, and a table with fewer fails.
$(HANDOFF_TMP)/macro_clocks_%.tsv: $(HANDOFF_DIR)/svu.v $(HANDOFF_DIR)/svu_%.spef $(HANDOFF_DIR)/svu_func_%.sdc \
                                   $(HANDOFF_LIBS_DONE) flow/macro_clock_arrivals.tcl
	ARRIVAL_LEFS="$(HANDOFF_LEFS)" ARRIVAL_LIBS="$(call handoff_libs,$*)" ARRIVAL_NETLIST=$(HANDOFF_DIR)/svu.v \
	ARRIVAL_SPEF=$(HANDOFF_DIR)/svu_$*.spef ARRIVAL_SDC=$(HANDOFF_DIR)/svu_func_$*.sdc ARRIVAL_CORNER=$* ARRIVAL_OUT=$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/macro_clock_arrivals.tcl > $(HANDOFF_TMP)/macro_clocks_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_TMP)/macro_clocks_$*.log; exit 1; }
	grep -q '^MACRO CLOCK PINS 22$$' $(HANDOFF_TMP)/macro_clocks_$*.log || { rm -f $@; tail -n 5 $(HANDOFF_TMP)/macro_clocks_$*.log; exit 1; }
