# Upupa-SVU implementation

BUILD ?= build
NUM_BANKS ?= 12

# Outline height in um, fixed at RTL freeze (doc/plan.rst, Outline).
SVU_HEIGHT ?= 156.6
export BUILD NUM_BANKS SVU_HEIGHT

.PHONY: all sim model synth place route signoff clean

all: sim

-include mk/*.mk
-include tools/*.mk

clean:
	rm -rf $(BUILD)/*
