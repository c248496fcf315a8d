# SIGN-OFF
# make signoff rebuilds every level from the checkout: the frozen layout and
# then the kit update and its ECO, beside them the 1.0 GHz grade, and then
# the 16-bank derivative and the low-power revision with its metal-only ECO.
# It runs the sign-off command on the six levels, two at a time, writes the
# record tables, the power by group and the hand-off views of the six
# levels, and then runs the project's own checks.

SIGNOFF_LEVELS = svu svu_eco svu_1g svu_b16 svu_lp svu_lp_meco
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_svu ?=
SIGNOFF_FLAGS_svu_eco ?=
SIGNOFF_FLAGS_svu_1g ?=
SIGNOFF_FLAGS_svu_b16 ?=
SIGNOFF_FLAGS_svu_lp ?=
SIGNOFF_FLAGS_svu_lp_meco ?=

# Cores of each sign-off run, pinned so that the runs repeat. Two runs go
# side by side, since two took up to 44.5 GB of the machine's 48; the third
# starts when one of them ends. The ECO levels come last, side by side.
SIGNOFF_JOBS_svu = 4
SIGNOFF_JOBS_svu_eco = 4
SIGNOFF_JOBS_svu_1g = 6
SIGNOFF_JOBS_svu_b16 = 6
SIGNOFF_JOBS_svu_lp = 6
SIGNOFF_JOBS_svu_lp_meco = 6
SIGNOFF_PARALLEL = 2
SIGNOFF_ORDER = svu_b16 svu_1g svu_lp svu svu_eco svu_lp_meco

.PHONY: signoff signoff-only signoff-layouts layouts-1p0 layouts-1g layouts-b16 layouts-lp

# Each own check runs even when an earlier one fails, and any failure fails
# the target.
SIGNOFF_OWN_CHECKS = check-floorplan check-floorplan-bad scan-shift scan-shift-bad \
                     reset-x reset-x-bad reset-x-netlist \
                     kit-check kit-check-bad eco-remap-test eco-remap-test-bad \
                     eco-check eco-check-bad eco-equiv eco-changes equiv-placed \
                     internal-checks rules-tests check-reset-domains check-reset-domains-bad \
                     handoff-check handoff-check-bad \
                     check-floorplan-1g withdrawn-1g equiv-1g equiv-placed-1g scan-shift-1g reset-x-netlist-1g \
                     ir-share-1g ir-share-1g-bad grade-bench grade-bench-bad \
                     grade-bench-4state grade-bench-4state-bad \
                     check-floorplan-b16 check-floorplan-b16-bad scan-shift-b16 scan-shift-b16-bad \
                     reset-x-netlist-b16 reset-x-netlist-b16-bad withdrawn-b16 withdrawn-b16-bad \
                     equiv-b16 equiv-b16-bad equiv-placed-b16 equiv-placed-bad power-groups-bad \
                     check-floorplan-lp check-floorplan-lp-bad check-macros-lp check-macros-lp-bad \
                     scan-shift-lp scan-shift-lp-bad reset-x-netlist-lp reset-x-netlist-lp-bad \
                     withdrawn-lp withdrawn-lp-bad equiv-lp equiv-lp-bad equiv-placed-lp internal-checks-lp \
                     check-spares-lp check-spares-lp-bad meco-edit-equiv meco-tap-slack meco-change-list \
                     meco-change-list-bad check-meco check-meco-bad check-floorplan-meco scan-shift-meco \
                     scan-shift-meco-bad reset-x-netlist-meco reset-x-netlist-meco-bad withdrawn-meco \
                     withdrawn-meco-bad equiv-meco equiv-meco-bad equiv-placed-meco bench-meco-base bench-meco-netlist-base \
                     bench-meco-netlist bench-meco-routed bench-meco-routed-bad meco-edit-hold meco-tap-slack-bad meco-edit-hold-bad

signoff: signoff-layouts
	status=0; \
	$(MAKE) --no-print-directory signoff-only || status=1; \
	$(MAKE) --no-print-directory worst-paths timing-compare power-groups || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory macro-clock-arrivals lp-power macro-hold || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# The 1.0 layouts build in order, the grade's beside them, and the
# derivative's and the revision's side by side on their own eight threads
# once they have ended. The metal-only ECO follows the revision's layout.
signoff-layouts:
	$(MAKE) --no-print-directory -j 2 layouts-1p0 layouts-1g
	$(MAKE) --no-print-directory -j 2 layouts-b16 layouts-lp

layouts-1p0:
	$(MAKE) --no-print-directory -j 1 final
	$(MAKE) --no-print-directory -j 1 eco-final

layouts-1g:
	$(MAKE) --no-print-directory -j 1 final-1g
	$(MAKE) --no-print-directory -j 1 eco-final-1g

layouts-b16:
	$(MAKE) --no-print-directory -j 1 final-b16

layouts-lp:
	$(MAKE) --no-print-directory -j 1 final-lp
	$(MAKE) --no-print-directory -j 1 synth-meco meco-final

# Each run writes its own log beside its folder; the logs are printed once
# every run has ended.
signoff-only:
	mkdir -p $(BUILD)/signoff
	status=0; \
	printf '%s\n' $(foreach level,$(SIGNOFF_ORDER),"$(strip $(level) -j $(SIGNOFF_JOBS_$(level)) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(level)))") \
	  | xargs -P $(SIGNOFF_PARALLEL) -L 1 sh -c \
	      'level=$$1; shift; signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level "$$@" > $(BUILD)/signoff/$$level.log 2>&1' run \
	  || status=1; \
	for level in $(SIGNOFF_ORDER); do cat $(BUILD)/signoff/$$level.log; done; \
	exit $$status
