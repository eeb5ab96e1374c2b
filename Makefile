# Basella-OCC build
SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: bench

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
