# Tongass TCU: build, test and sign-off entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 4

include $(sort $(wildcard mk/*.mk))

# SIGN-OFF CHECKS RUN IN CI
.PHONY: check-lock check-bench check-early ci help

check-lock:
	signoff lock

check-bench:
	signoff run signoff/tcu_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci/tcu_slice.bench
	signoff run signoff/tcu.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci/tcu.bench

ci: check-bench slice-gpl check-early check-floorplan

help:
	@echo "make ci          checks that CI runs (bench, slice flow to global placement, early sign-off, floorplan)"
	@echo "make sim         own bench runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make slice-place slice flow through placement"

check-early: slice-early top-early
