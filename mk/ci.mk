# LANDING CHECKS
# Each target is one step of .ci/run. The sign-off runs write to folders of
# their own, since a run empties its folder first.

SIGNOFF_CONFIG = signoff/svu.toml
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_TOOLS = make python3 verilator signoff openroad sta yosys patch

.PHONY: ci ci-install ci-function ci-place ci-equivalence ci-early ci-floorplan ci-reset ci-kit ci-internal ci-grade \
        ci-early-svu ci-early-1g ci-early-b16 ci-early-lp ci-early-meco ci-function-b16 ci-function-lp \
        ci-function-meco ci-place-svu ci-place-1g ci-place-b16 ci-place-lp

ci:
	bash .ci/run

# patch comes from Debian, the rest with the machine.
ci-install:
	@command -v patch > /dev/null || { apt-get update && apt-get install -y patch; }
	@missing=""; \
	for tool in $(CI_TOOLS) $(CI_FLOW_TOOLS); do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; \
	echo "tools present: $(CI_TOOLS) $(CI_FLOW_TOOLS)"
	@python3 -c 'import ast, sys; [ast.parse(open(name).read(), name) for name in sys.argv[1:]]' \
	  $(wildcard scripts/*.py flow/*.py tools/*.py) && echo "every Python script parses"

ci-function:
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

# The four levels are placed side by side, each on its own pinned threads,
# the revision on three so that the four runs fill 15 cores. Each flow runs
# in a make of its own without parallel jobs, since the stock flow's
# floorplan rules are not safe under -j, and the kit they share is written
# first.
CI_PLACE_THREADS ?= 4
CI_PLACE_THREADS_LP ?= 3

ci-place:
	$(MAKE) --no-print-directory kit design-b16 design-lp
	$(MAKE) --no-print-directory -j 4 ci-place-svu ci-place-1g ci-place-b16 ci-place-lp

ci-place-svu:
	$(MAKE) --no-print-directory -j 1 place FLOW_THREADS=$(CI_PLACE_THREADS)

ci-place-1g:
	$(MAKE) --no-print-directory -j 1 place-1g G1_THREADS=$(CI_PLACE_THREADS)

ci-place-b16:
	$(MAKE) --no-print-directory -j 1 place-b16 B16_THREADS=$(CI_PLACE_THREADS)

ci-place-lp:
	$(MAKE) --no-print-directory -j 1 place-lp LP_THREADS=$(CI_PLACE_THREADS_LP)

# The proofs of the placed netlists against the synthesized ones, with the
# bad case, and then those against the RTL, each group side by side. On the
# mended RTL each proof against the RTL ends with no answer: the
# checker leaves the next state of the spill engine's choice register
# undecided, while the sign-off command's own equiv and rtl checks pass on
# the final netlists. They stay listed misses (signoff/pending): an
# inconclusive end prints FAIL and does not fail the step, while a
# disproof, any other failure, or a pass of a listed miss does.
CI_EQUIV_GROUPS = "equiv-placed equiv-placed-1g equiv-placed-b16 equiv-placed-lp equiv-placed-bad" \
                  "equiv equiv-b16 equiv-lp"
CI_EQUIV_MISSES = equiv equiv-b16 equiv-lp

ci-equivalence:
	@mkdir -p $(BUILD)/ci_equiv; \
	for group in $(CI_EQUIV_GROUPS); do \
	  for target in $$group; do \
	    ( $(MAKE) --no-print-directory $$target > $(BUILD)/ci_equiv/$$target.log 2>&1; \
	      echo $$? > $(BUILD)/ci_equiv/$$target.code ) & \
	  done; \
	  wait; \
	done; \
	status=0; \
	for target in $$(echo $(CI_EQUIV_GROUPS)); do \
	  code=$$(cat $(BUILD)/ci_equiv/$$target.code); \
	  verdict=$$($(call equiv_verdict,$(BUILD)/ci_equiv/$$target.log)); \
	  case " $(CI_EQUIV_MISSES) " in *" $$target "*) listed=1 ;; *) listed=0 ;; esac; \
	  if [ "$$code" = 0 ] && [ $$listed -eq 0 ]; then echo "PASS  $$target  $$verdict"; \
	  elif [ "$$code" = 0 ]; then echo "FAIL  $$target  a listed miss that passes: $$verdict"; status=1; \
	  elif [ $$listed -eq 1 ] && $(call equiv_no_answer,$$verdict); then echo "FAIL  $$target  listed miss: $$verdict"; \
	  else echo "FAIL  $$target  exit $$code: $$verdict"; tail -n 5 $(BUILD)/ci_equiv/$$target.log; status=1; fi; \
	done; \
	exit $$status

# The early runs of the four levels and the function checks of the
# derivative, the revision and its ECO go side by side on the layouts of
# ci-place; each prints its log when it ends. The ECO is not placed in CI,
# since its layout is svu_lp's routed one, so its early run reads its
# synthesized netlist.
ci-early:
	$(MAKE) --no-print-directory -j 8 --output-sync=target ci-early-svu ci-early-1g ci-early-b16 ci-early-lp \
	  ci-early-meco ci-function-b16 ci-function-lp ci-function-meco

ci-early-svu:
	test -f $(FLOW_RESULTS)/placed.def
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def --out $(CI_OUT)/early

ci-early-1g:
	test -f $(G1_RESULTS)/placed.def
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_1g.toml --early $(G1_RESULTS)/placed.def --out $(CI_OUT)/early_1g

ci-early-b16:
	test -f $(B16_RESULTS)/placed.def
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_b16.toml --early $(B16_RESULTS)/placed.def --out $(CI_OUT)/early_b16

ci-early-lp:
	test -f $(LP_RESULTS)/placed.def
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_lp.toml --early $(LP_RESULTS)/placed.def --out $(CI_OUT)/early_lp

ci-early-meco:
	$(MAKE) --no-print-directory synth-meco MECO_THREADS=4
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_lp_meco.toml --early $(MECO_RESULTS)/synth.v --out $(CI_OUT)/early_meco

# The benches of the derivative and the revision are the locked one, run on
# their own design descriptions; the ECO's is the locked one with its added
# test.
ci-function-b16: $(B16_BUILD)/design.json
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_b16.toml --only lock,design,bench --out $(CI_OUT)/function_b16

ci-function-lp: $(BUILD)/svu_lp/design.json
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_lp.toml --only lock,design,bench --out $(CI_OUT)/function_lp

ci-function-meco: $(BUILD)/svu_lp_meco/design.json
	mkdir -p $(CI_OUT)
	signoff run signoff/svu_lp_meco.toml --only lock,design,bench --out $(CI_OUT)/function_meco

ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-b16 check-floorplan-b16-bad \
	  check-floorplan-lp check-macros-lp check-macros-lp-bad LP_MACRO_START=$(FLOW_RESULTS)/placed.def

ci-reset: place
	$(MAKE) --no-print-directory reset-x reset-x-bad reset-x-netlist reset-x-netlist-b16 reset-x-netlist-b16-bad \
	  reset-x-netlist-lp reset-x-netlist-lp-bad

# The kit update and its own check, the ECO's remap test and the ECO check's
# bad case, each with its bad input, take seconds.
ci-kit:
	$(MAKE) --no-print-directory kit-check kit-check-bad eco-remap-test eco-remap-test-bad eco-check-bad

# The internal-state checks of the five mutants that the bench cannot see,
# on the released RTL and on the revision's, about four minutes each, then
# the rules bench and the reset-domain check on the four RTL sets, about two
# minutes together.
ci-internal:
	$(MAKE) --no-print-directory internal-checks
	$(MAKE) --no-print-directory internal-checks-lp
	$(MAKE) --no-print-directory rules-tests
	$(MAKE) --no-print-directory check-reset-domains check-reset-domains-bad

# The 1.0 GHz grade's own bench in two and in four states, about four
# minutes. Its placement and early run are in ci-place and ci-early.
ci-grade:
	$(MAKE) --no-print-directory grade-bench
	$(MAKE) --no-print-directory grade-bench-4state
