# Tetouan-Xbar build

BUILD ?= build
THREADS ?= 8

.PHONY: all test clean

all: test

-include tb/bench.mk
-include model/model.mk
-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/own.mk
-include scripts/handoff.mk
-include scripts/ir_maps.mk
-include tools/sim.mk
-include tools/checks.mk
-include eco/drops/eco.mk
-include grades/1750/grade.mk

clean:
	rm -rf $(BUILD)/*
