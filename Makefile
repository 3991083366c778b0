# Weight-gradient engine: build, flow and hand-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4

include tools/tools.mk
include flow/tile.mk
include flow/engine.mk
include tests/tests.mk
include flow/checks.mk

.PHONY: all test signoff clean

all: tile-place engine-place

clean:
	rm -rf $(BUILD)/*
