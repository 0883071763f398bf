# Selkirk-R2M build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CORES ?= 4

include $(wildcard mk/*.mk)

.PHONY: help test check-function check-early signoff

help:
	@echo "make test      checks that CI runs (function, lane placement, early sign-off)"
	@echo "make model     protocol models (Murphi, outside CI)"
	@echo "make signoff   every level to GDS, then the sign-off runs"

# Function checks at both levels
check-function:
	signoff run signoff/r2m_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_top
	signoff run signoff/r2m_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_lane
