# Upupa-SVU implementation

BUILD ?= build
NUM_BANKS ?= 12
export BUILD NUM_BANKS

.PHONY: all test sim model synth place route signoff handoff clean

all: sim

-include mk/*.mk
-include tools/*.mk

clean:
	rm -rf $(BUILD)/*
