# Hand-off views for chip integration, from the final databases of both levels

HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(HANDOFF_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_BUILD ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_LANE_FINAL ?= $(PROJECT_ROOT)/build/lane/final
HANDOFF_LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/lane/abstract
HANDOFF_TOP_FINAL ?= $(PROJECT_ROOT)/build/top/final
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Threads of each flat session; the three modes of a corner run side by side
HANDOFF_THREADS ?= 1

HANDOFF = LANE_FINAL=$(HANDOFF_LANE_FINAL) LANE_ABSTRACT=$(HANDOFF_LANE_ABSTRACT) TOP_FINAL=$(HANDOFF_TOP_FINAL) \
  HANDOFF_WORK=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS) PYTHON_EXE=$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff.sh

.PHONY: handoff handoff-lane handoff-top handoff-constraints handoff-crossings handoff-manifest handoff-bad

# The parts run in this order and the first to fail stops the rest, so the manifest is written only
# for a complete set.
handoff:
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-lane
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-constraints
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-top
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-crossings
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-manifest

handoff-lane:
	$(HANDOFF) lane $(HANDOFF_BUILD)

handoff-top:
	$(HANDOFF) top $(HANDOFF_BUILD)

handoff-constraints:
	$(HANDOFF) constraints $(HANDOFF_BUILD)

handoff-crossings:
	$(HANDOFF) crossings $(HANDOFF_BUILD)

handoff-manifest:
	$(HANDOFF) manifest $(HANDOFF_BUILD)

# Bad inputs
# Each part must refuse its case and name the reason. None of these needs a build.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_CASES = $(PROJECT_ROOT)/tests/cases

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	! LANE_FINAL=$(HANDOFF_CASES)/handoff_lane_final LANE_ABSTRACT=$(HANDOFF_CASES)/handoff_lane_abstract \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work $(PROJECT_ROOT)/scripts/handoff.sh lane $(HANDOFF_BAD)/out \
	  > $(HANDOFF_BAD)/lane.log 2>&1
	cat $(HANDOFF_BAD)/lane.log
	grep -q '^FAIL handoff lane: missing .*/tests/cases/handoff_lane_final/r2m_lane.odb$$' $(HANDOFF_BAD)/lane.log
	grep -q '^FAIL handoff lane: missing .*/tests/cases/handoff_lane_abstract/r2m_lane_ff.lib$$' $(HANDOFF_BAD)/lane.log
	test ! -e $(HANDOFF_BAD)/out/r2m_lane
	test ! -e $(HANDOFF_BAD)/work/parts/lane.list
	! HANDOFF_WORK=$(HANDOFF_BAD)/work $(PROJECT_ROOT)/scripts/handoff.sh manifest $(HANDOFF_BAD)/out \
	  > $(HANDOFF_BAD)/manifest.log 2>&1
	cat $(HANDOFF_BAD)/manifest.log
	grep -q '^FAIL handoff manifest: part lane is not built' $(HANDOFF_BAD)/manifest.log
	$(HANDOFF_PYTHON) $(HANDOFF_CASES)/handoff_unmerged_gds.py $(HANDOFF_BAD)
	! $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_gds.py $(HANDOFF_BAD)/r2m_top.gds r2m_top \
	  --merged r2m_lane=$(HANDOFF_BAD)/r2m_lane.gds --instances r2m_lane=8 --empty '^fakeram7_64x256$$' \
	  > $(HANDOFF_BAD)/gds.log 2>&1
	cat $(HANDOFF_BAD)/gds.log
	grep -q '^FAIL handoff gds: r2m_lane is empty in .*, so its layout was not merged' $(HANDOFF_BAD)/gds.log
	! python3 $(PROJECT_ROOT)/scripts/handoff_crossings.py func_r2 $(HANDOFF_CASES)/handoff_crossings \
	  $(HANDOFF_BAD)/crossings "bad case" > $(HANDOFF_BAD)/crossings.log 2>&1
	cat $(HANDOFF_BAD)/crossings.log
	grep -q '^FAIL handoff crossings: 1 capturing pins lack a corner' $(HANDOFF_BAD)/crossings.log
	! (cd $(PROJECT_ROOT) && python3 scripts/handoff_exceptions.py $(HANDOFF_BAD)/exceptions.csv \
	  tests/cases/handoff_exceptions_bad.toml) > $(HANDOFF_BAD)/exceptions.log 2>&1
	cat $(HANDOFF_BAD)/exceptions.log
	grep -q '^FAIL handoff exceptions: 1 false paths .* between clk_ring and clk_mesh: .*handoff_exceptions_bad.sdc:13$$' \
	  $(HANDOFF_BAD)/exceptions.log
	grep -q '^FAIL handoff exceptions: 1 multicycle .* cite no RTL assertion: .*handoff_exceptions_bad.sdc:9$$' \
	  $(HANDOFF_BAD)/exceptions.log
	@echo "handoff-bad: every bad case refused"
