# hurley-ssbi engine

.DEFAULT_GOAL := all
SHELL := /bin/bash
BUILD := build

include tools/tools.mk
include model/model.mk
include tests/unit/unit.mk
include tb/bench.mk
include flow/flow.mk
include signoff/signoff.mk

.PHONY: all test
all: place

test: model-test unit-test bench
