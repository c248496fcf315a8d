# TIMING TABLES FOR THE RUN RECORDS
# The worst endpoints of a level's sign-off run, the worst port paths of
# each pipe from a timing session of the project's own on the same netlist
# and parasitics, and the before-and-after tables of the ECO and of the
# 1.0 GHz grade against the ECO at 800 MHz. Written
# into each level's sign-off folder.
REPORT_LIBS = $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
              $(foreach macro,$(SVU_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
REPORT_PIPES = 0 1 2 3

.PHONY: worst-paths timing-compare

worst-paths:
	for level in svu svu_eco svu_1g svu_lp svu_lp_meco; do \
	  run=$(BUILD)/signoff/$$level; \
	  python3 scripts/worst_paths.py --setup $$run/timing/func/SS/sta.tsv \
	    --hold $$run/timing/func/FF/sta.tsv --pipes $(subst $(eval) ,$(comma),$(REPORT_PIPES)) > $$run/worst_paths.rst || exit 1; \
	done
	python3 scripts/worst_paths.py --setup $(BUILD)/signoff/svu_b16/timing/func/SS/sta.tsv \
	  --hold $(BUILD)/signoff/svu_b16/timing/func/FF/sta.tsv --banks 16 --pipes 0,1,2,3 \
	  > $(BUILD)/signoff/svu_b16/worst_paths.rst
	PORT_LIBS="$(REPORT_LIBS)" PORT_NETLIST=$(BUILD)/flow/results/svu/final.v \
	PORT_SPEF=$(BUILD)/signoff/svu/parasitics/SS.spef PORT_PIPES="$(REPORT_PIPES)" \
	  sta -no_splash -exit scripts/port_paths.tcl > $(BUILD)/signoff/svu/port_paths.log 2>&1
	PORT_LIBS="$(wildcard $(KIT_DIR)/lib/*_SS_*) $(foreach macro,$(SVU_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)" \
	PORT_NETLIST=$(BUILD)/eco/results/6_final.v PORT_SPEF=$(BUILD)/signoff/svu_eco/parasitics/SS.spef \
	PORT_PIPES="$(REPORT_PIPES)" \
	  sta -no_splash -exit scripts/port_paths.tcl > $(BUILD)/signoff/svu_eco/port_paths.log 2>&1
	PORT_LIBS="$(wildcard $(KIT_DIR)/lib/*_SS_*) $(foreach macro,$(SVU_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)" \
	PORT_NETLIST=$(BUILD)/svu_1g/eco/6_final.v PORT_SPEF=$(BUILD)/signoff/svu_1g/parasitics/SS.spef \
	PORT_PIPES="$(REPORT_PIPES)" PORT_SDC=constraints/svu_1g_func.sdc \
	  sta -no_splash -exit scripts/port_paths.tcl > $(BUILD)/signoff/svu_1g/port_paths.log 2>&1
	for level in svu svu_eco svu_1g; do \
	  test $$(grep -c '^PORT_PATH' $(BUILD)/signoff/$$level/port_paths.log) -eq 24 || \
	    { tail -n 5 $(BUILD)/signoff/$$level/port_paths.log; exit 1; }; \
	done

timing-compare:
	python3 scripts/timing_compare.py $(BUILD)/signoff/svu $(BUILD)/signoff/svu_eco \
	  > $(BUILD)/signoff/svu_eco/timing_compare.rst
	python3 scripts/timing_compare.py $(BUILD)/signoff/svu_eco $(BUILD)/signoff/svu_1g \
	  > $(BUILD)/signoff/svu_1g/timing_compare.rst
	python3 scripts/timing_compare.py $(BUILD)/signoff/svu $(BUILD)/signoff/svu_lp \
	  > $(BUILD)/signoff/svu_lp/timing_compare.rst
	python3 scripts/timing_compare.py $(BUILD)/signoff/svu_lp $(BUILD)/signoff/svu_lp_meco \
	  > $(BUILD)/signoff/svu_lp_meco/timing_compare.rst

# POWER BY GROUP
# Each level's power by group and leakage by threshold-voltage class, from
# its sign-off run's power report, for the integration notes. The bad case
# drops one clock buffer from a copy of the derivative's report, and the
# script must then fail on the clock group and the total, and on nothing
# else: a crash or another failure fails the bad case.
POWER_LEVELS = svu svu_eco svu_1g svu_b16 svu_lp svu_lp_meco
POWER_LIMITS_svu = signoff/svu.limits.toml
POWER_LIMITS_svu_eco = signoff/svu.limits.toml
POWER_LIMITS_svu_1g = signoff/svu_1g.limits.toml
POWER_LIMITS_svu_b16 = signoff/svu_b16.limits.toml
POWER_LIMITS_svu_lp = signoff/svu_lp.limits.toml
POWER_LIMITS_svu_lp_meco = signoff/svu_lp_meco.limits.toml

.PHONY: power-groups power-groups-bad

power-groups:
	python3 scripts/power_groups.py \
	  $(foreach level,$(POWER_LEVELS),--level $(level) $(BUILD)/signoff/$(level) $(POWER_LIMITS_$(level))) \
	  --out $(BUILD)/signoff/power_groups.rst

power-groups-bad:
	rm -rf $(BUILD)/power_bad && mkdir -p $(BUILD)/power_bad/power
	cp $(BUILD)/signoff/svu_b16/report.json $(BUILD)/power_bad/
	awk -F'\t' '!dropped && $$1 ~ /^clkbuf/ { dropped = 1; next } { print }' \
	  $(BUILD)/signoff/svu_b16/power/instances.tsv > $(BUILD)/power_bad/power/instances.tsv
	status=0; python3 scripts/power_groups.py --level svu_b16 $(BUILD)/power_bad $(POWER_LIMITS_svu_b16) \
	  > $(BUILD)/power_bad/out.txt 2>&1 || status=$$?; \
	cat $(BUILD)/power_bad/out.txt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c . $(BUILD)/power_bad/out.txt)" -eq 2 ] \
	   && grep -q '^FAIL svu_b16: clock sums to ' $(BUILD)/power_bad/out.txt \
	   && grep -q '^FAIL svu_b16: the groups sum to ' $(BUILD)/power_bad/out.txt; then \
	  echo "power-groups-bad: the spoilt report fails on the clock group and the total, as required"; \
	else echo "power-groups-bad: FAIL, expected exit 1 with the clock and total lines alone (exit $$status)"; exit 1; fi

# LOW-POWER REVISION AGAINST SVU
# The revision's power by group, the edge rate of every macro clock pin and
# the largest register groups against svu's run, and the worst hold slack at
# the inputs of each macro at FF for both levels.
.PHONY: lp-power macro-hold

lp-power:
	python3 scripts/lp_power.py --before $(BUILD)/signoff/svu --after $(BUILD)/signoff/svu_lp \
	  --limits signoff/svu_lp.limits.toml > $(BUILD)/signoff/svu_lp/lp_power.rst

macro-hold:
	for level in svu svu_lp svu_lp_meco; do \
	  python3 scripts/macro_hold.py $(BUILD)/signoff/$$level/timing/func/FF/sta.tsv --title "$$level, func at FF" \
	    > $(BUILD)/signoff/$$level/macro_hold.rst || exit 1; \
	done
