# Selkirk-R2M build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CORES ?= 4

include $(wildcard mk/*.mk)

.PHONY: help test signoff check-function-top check-function-lane check-lane check-top check-own

help:
	@echo "make test      checks that CI runs (function, lane placement, early sign-off, own simulations)"
	@echo "make model     protocol models (Murphi, outside CI)"
	@echo "make signoff   every level to GDS, then the sign-off runs"

# CI: function checks with mutants and coverage at both levels, the lane through placement, early sign-off of both levels
test:
	scripts/run_checks.sh $(BUILD)/ci check-function-top check-function-lane check-lane check-top check-own

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

check-function-top:
	signoff run signoff/r2m_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_top

check-function-lane:
	signoff run signoff/r2m_lane.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_lane

check-lane:
	$(MAKE) --no-print-directory -f mk/lane.mk lane-place lane-check lane-check-bad lane-early
	$(MAKE) --no-print-directory -j 2 check-scan-shift check-scan-shift-bad

check-own:
	$(MAKE) --no-print-directory check-four-state check-four-state-bad check-route-report check-sram-edge-nets \
	  check-port-connections check-port-connections-bad check-mark-timer-mutant
	$(MAKE) --no-print-directory -f mk/hierarchy.mk hierarchy-checks-bad

check-top:
	$(MAKE) --no-print-directory -f mk/top.mk top-synth
	signoff run signoff/r2m_top.toml -j 3 --early $(BUILD)/top/synth/r2m_top.v --out $(BUILD)/signoff/early_top

# Every level to GDS and its sign-off run, the lane first because the top is built on its abstract
signoff:
	$(MAKE) --no-print-directory -f mk/lane.mk lane-final lane-abstract
	signoff run signoff/r2m_lane.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/r2m_lane
	$(MAKE) --no-print-directory check-scan-shift SCAN_DB=$(BUILD)/lane/final/r2m_lane.odb
	$(MAKE) --no-print-directory -f mk/top.mk top-final
	signoff run signoff/r2m_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/r2m_top
	$(MAKE) --no-print-directory check-scan-shift-top
	$(MAKE) --no-print-directory -f mk/hierarchy.mk hierarchy-checks
	$(MAKE) --no-print-directory handoff
