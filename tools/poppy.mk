# BENCH IN POPPY
POPPY_DIR := $(BUILD)/sim/poppy
POPPY_TIMEOUT ?= 1800

.PHONY: sim-poppy

sim-poppy:
	@mkdir -p $(POPPY_DIR); \
	printf '%s\n' $(addprefix -I,$(SIM_TB_INC) $(SIM_RTL_INC) $(sort $(dir $(SIM_RTL)))) \
		$(addprefix -y ,$(sort $(dir $(SIM_RTL)))) +libext+.sv $(SIM_SOURCES) > $(POPPY_DIR)/files.f; \
	python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs']]" | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		case "$$name" in *"$(SIM_ONLY)"*) ;; *) continue ;; esac; \
		log=$(POPPY_DIR)/run.$$name.log; \
		timeout $(POPPY_TIMEOUT) poppy sim --timescale $(SIM_TIMESCALE) --threads 1 --cache $(POPPY_DIR)/cache \
			-f $(POPPY_DIR)/files.f --top $(SIM_TOP) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^FIGURE ' -e '^ *$$' $$log | grep -v '^poppy' | tail -n 1); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
			printf 'PASS  %-24s %s\n' "$$name" "$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-24s exit %s, %s\n' "$$name" "$$code" "$$(grep -m 1 -e '^ERROR' -e 'rror' $$log | cut -c 1-160)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }
