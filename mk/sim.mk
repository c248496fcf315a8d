# BENCH IN VERILATOR
SIM_DIR := $(BUILD)/sim
SIM_OBJ := $(SIM_DIR)/obj
SIM_JOBS ?= 4

# Only runs whose name contains SIM_ONLY, such as test=spill
SIM_ONLY ?=
SIM_TIMEOUT ?= 600

design_field = $(shell python3 -c "import json; d = json.load(open('design.json')); v = $(1); print(' '.join(map(str, v)) if isinstance(v, list) else v)")

SIM_RTL := $(call design_field,d['files'])
SIM_RTL_INC := $(call design_field,d['inc'])
SIM_TOP := $(call design_field,d['bench']['top'])
SIM_TB := $(call design_field,d['bench']['files'])
SIM_TB_INC := $(call design_field,d['bench']['inc'])
SIM_TIMESCALE := $(call design_field,d['bench'].get('timescale') or '1ns/1ps')
SIM_PERIOD := $(call design_field,d['clocks'][0]['period_ns'])
SIM_MODELS := $(wildcard models/*.sv)
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_TB)
SIM_BIN := $(SIM_OBJ)/$(SIM_TOP)

SIM_FLAGS := --binary --timing --timescale $(SIM_TIMESCALE) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(SIM_JOBS) -CFLAGS -O1 --top-module $(SIM_TOP) -o $(SIM_TOP) --Mdir $(SIM_OBJ) \
	$(addprefix -I,$(SIM_TB_INC) $(SIM_RTL_INC) $(sort $(dir $(SIM_RTL))))

.PHONY: sim sim-build

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_SOURCES) $(wildcard tb/*.sv) design.json
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(SIM_DIR)/build.log; echo "bench build failed, see $(SIM_DIR)/build.log"; exit 1; }

# A run passes when it exits cleanly, prints no failure and ends with BENCH PASS, as in the sign-off check. For every
# failed run, failures.txt gets the lines before its first failure, its ERROR lines and its summary.
sim: $(SIM_BIN)
	@: > $(SIM_DIR)/failures.txt; \
	python3 -c "import json; [print(a) for a in json.load(open('design.json'))['bench']['plusargs']]" | { \
	passed=0; failed=0; \
	while IFS= read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		case "$$name" in *"$(SIM_ONLY)"*) ;; *) continue ;; esac; \
		log=$(SIM_DIR)/run.$$name.log; \
		start=$$(date +%s%N); \
		timeout $(SIM_TIMEOUT) $(SIM_BIN) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		code=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		seconds=$$((tenths / 10)).$$((tenths % 10)); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -n 1); \
		figures=$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' '); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
			passed=$$((passed + 1)); \
			printf 'PASS  %-24s %6s s  %s\n' "$$name" "$$seconds" "$$figures"; \
		else \
			failed=$$((failed + 1)); \
			printf 'FAIL  %-24s %6s s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 -e '^ERROR' -e '%Error' $$log | cut -c 1-160)"; \
			{ echo "== $$name (exit $$code, last line: $$last)"; grep -m 1 -B 6 -e '^ERROR' -e '%Error' $$log | grep -v '^ERROR'; \
			  grep -m 40 -e '^ERROR' -e '%Error' -e '%Fatal' $$log; grep '^SUMMARY' $$log; } >> $(SIM_DIR)/failures.txt; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }
