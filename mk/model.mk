# MODEL CHECKING
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

.PHONY: model model-probes model-checker

model-checker:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

model: model-checker
	python3 murphi/run.py --build $(MODEL_DIR) --threads $(MODEL_THREADS) --limit $(MODEL_LIMIT)

# Every rule switch turned off once, each run expected to fail
model-probes: model-checker
	python3 murphi/run.py --build $(MODEL_DIR)/probes --threads $(MODEL_THREADS) --limit $(MODEL_LIMIT) --probes
