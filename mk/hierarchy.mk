# The project's own checks across the two levels, on the final databases of both

HIERARCHY_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(HIERARCHY_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HIERARCHY_BUILD ?= $(PROJECT_ROOT)/build/hierarchy
HIERARCHY_LANE ?= $(PROJECT_ROOT)/build/lane/final
HIERARCHY_TOP ?= $(PROJECT_ROOT)/build/top/final
HIERARCHY_THREADS = 4
HIERARCHY_STA = sta -no_splash -threads $(HIERARCHY_THREADS) -exit
HIERARCHY_OPENROAD = openroad -no_splash -exit -threads $(HIERARCHY_THREADS)
HIERARCHY_SCRIPTS = $(PROJECT_ROOT)/scripts
HIERARCHY_CASES = $(PROJECT_ROOT)/tests/cases

.PHONY: hierarchy-checks hierarchy-flat hierarchy-layout hierarchy-dev hierarchy-checks-bad
.PHONY: hierarchy-flat-bad hierarchy-timing-bad hierarchy-clock-tree-bad hierarchy-crossings-bad
.PHONY: hierarchy-utilization-bad hierarchy-channels-bad hierarchy-vt-share-bad

# Real checks
# Both parts run whatever the other's result, and the target fails if either does.
hierarchy-checks:
	status=0; \
	$(MAKE) --no-print-directory -f $(HIERARCHY_MK) hierarchy-flat || status=1; \
	$(MAKE) --no-print-directory -f $(HIERARCHY_MK) hierarchy-layout || status=1; \
	exit $$status

hierarchy-flat:
	LANE_NETLIST=$(HIERARCHY_LANE)/r2m_lane.v LANE_SPEF=$(HIERARCHY_LANE)/r2m_lane.spef \
	  TOP_NETLIST=$(HIERARCHY_TOP)/r2m_top.v TOP_SPEF=$(HIERARCHY_TOP)/r2m_top.spef THREADS=$(HIERARCHY_THREADS) \
	  $(HIERARCHY_SCRIPTS)/hierarchy_flat.sh $(HIERARCHY_BUILD)/flat

hierarchy-layout:
	mkdir -p $(HIERARCHY_BUILD)/layout
	status=0; \
	for check in utilization channels vt_share; do \
	  LANE_DB=$(HIERARCHY_LANE)/r2m_lane.odb TOP_DB=$(HIERARCHY_TOP)/r2m_top.odb OUT=$(HIERARCHY_BUILD)/layout \
	    $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPTS)/$$check.tcl > $(HIERARCHY_BUILD)/layout/$$check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)' $(HIERARCHY_BUILD)/layout/$$check.log || { echo "FAIL $$check: no result"; status=1; }; \
	done; \
	exit $$status

# Development run
# Before the top is routed, the flat sessions can read a placed top, best one with its clock tree, with its own
# nets' parasitics estimated from placement. The lane is read as routed. Nothing from this target counts as a
# result.
HIERARCHY_DEV_BUILD ?= $(PROJECT_ROOT)/build/hierarchy_dev
HIERARCHY_DEV_TOP_DB ?= $(PROJECT_ROOT)/build/top/cts/r2m_top.odb
hierarchy-dev:
	mkdir -p $(HIERARCHY_DEV_BUILD)/top
	ESTIMATE_DB=$(HIERARCHY_DEV_TOP_DB) ESTIMATE_OUT=$(HIERARCHY_DEV_BUILD)/top \
	  $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPTS)/flat_estimate_top.tcl > $(HIERARCHY_DEV_BUILD)/top/estimate.log 2>&1
	-LANE_NETLIST=$(HIERARCHY_LANE)/r2m_lane.v LANE_SPEF=$(HIERARCHY_LANE)/r2m_lane.spef \
	  TOP_NETLIST=$(HIERARCHY_DEV_BUILD)/top/r2m_top.v TOP_SPEF=$(HIERARCHY_DEV_BUILD)/top/r2m_top.spef \
	  THREADS=$(HIERARCHY_THREADS) DEVELOPMENT=1 $(HIERARCHY_SCRIPTS)/hierarchy_flat.sh $(HIERARCHY_DEV_BUILD)/flat
	@echo "hierarchy-dev: development run on an estimated top, not a sign-off result"

# Bad inputs
# Every check must refuse its bad case, with the reason named in its log.
HIERARCHY_BAD = $(HIERARCHY_BUILD)/bad
HIERARCHY_BAD_FLAT = MODE=func_r2 CORNER=SS OUT=$(HIERARCHY_BAD)/flat LANE_INSTANCES="u_lane0 u_lane1" \
  LANE_NETLIST=$(HIERARCHY_CASES)/flat_bad_lane.v LANE_SPEF=$(HIERARCHY_CASES)/flat_bad_lane.spef \
  TOP_NETLIST=$(HIERARCHY_CASES)/flat_bad_top.v TOP_SPEF=$(HIERARCHY_CASES)/flat_bad_top.spef \
  SDC=$(HIERARCHY_CASES)/flat_bad.sdc

hierarchy-checks-bad: hierarchy-flat-bad hierarchy-timing-bad hierarchy-clock-tree-bad hierarchy-crossings-bad \
  hierarchy-utilization-bad hierarchy-channels-bad hierarchy-vt-share-bad

# The session must stop on a missing SPEF, and on a SPEF of the wrong design in place of the top's
hierarchy-flat-bad:
	mkdir -p $(HIERARCHY_BAD)
	! $(HIERARCHY_BAD_FLAT) LANE_SPEF=$(HIERARCHY_CASES)/no_such.spef CHECKS=flat_timing \
	  $(HIERARCHY_STA) $(HIERARCHY_SCRIPTS)/flat_session.tcl > $(HIERARCHY_BAD)/flat_missing.log 2>&1
	grep '^FAIL flat-session: missing .*no_such.spef' $(HIERARCHY_BAD)/flat_missing.log
	! $(HIERARCHY_BAD_FLAT) TOP_SPEF=$(HIERARCHY_CASES)/flat_bad_lane.spef CHECKS=flat_timing \
	  $(HIERARCHY_STA) $(HIERARCHY_SCRIPTS)/flat_session.tcl > $(HIERARCHY_BAD)/flat_unannotated.log 2>&1
	grep '^FAIL flat-session: .* of the loaded nets lack parasitics' $(HIERARCHY_BAD)/flat_unannotated.log

# A 150 ps ring period, and a lane ring flop behind ten clock buffers
hierarchy-timing-bad:
	mkdir -p $(HIERARCHY_BAD)
	! $(HIERARCHY_BAD_FLAT) CHECKS=flat_timing \
	  $(HIERARCHY_STA) $(HIERARCHY_SCRIPTS)/flat_session.tcl > $(HIERARCHY_BAD)/timing.log 2>&1
	grep '^FAIL flat-timing: setup func_r2 SS slack -' $(HIERARCHY_BAD)/timing.log
	grep '^FAIL flat-timing: hold func_r2 SS slack -' $(HIERARCHY_BAD)/timing.log

hierarchy-clock-tree-bad:
	mkdir -p $(HIERARCHY_BAD)
	! $(HIERARCHY_BAD_FLAT) CHECKS=clock_tree_hierarchy \
	  $(HIERARCHY_STA) $(HIERARCHY_SCRIPTS)/flat_session.tcl > $(HIERARCHY_BAD)/clock_tree.log 2>&1
	grep '^FAIL clock-tree: clk_ring skew .* u_lane[01]/ring_q/CLK, over 100 ps' $(HIERARCHY_BAD)/clock_tree.log
	grep '^FAIL clock-tree: clk_ring to clk_mesh skew .* from u_lane[01]/ring_q to' $(HIERARCHY_BAD)/clock_tree.log

hierarchy-crossings-bad:
	mkdir -p $(HIERARCHY_BAD)
	! $(HIERARCHY_BAD_FLAT) CHECKS=crossings_flat \
	  $(HIERARCHY_STA) $(HIERARCHY_SCRIPTS)/flat_session.tcl > $(HIERARCHY_BAD)/crossings.log 2>&1
	grep '^FAIL crossings: ring_to_mesh func_r2 SS: 2 capturing pins fail setup' $(HIERARCHY_BAD)/crossings.log
	grep '^func_r2,SS,ring_to_mesh,u_lane0/mesh_q/D,u_lane0/ring_q,-' $(HIERARCHY_BAD)/flat/crossings_func_r2_SS.csv

# Databases built from tests/cases: a lane of mostly SLVT cells at 62%, and a top with one 14 um channel
$(HIERARCHY_BAD)/db/r2m_lane.odb $(HIERARCHY_BAD)/db/r2m_top.odb: $(HIERARCHY_CASES)/hierarchy_bad_databases.tcl \
  $(HIERARCHY_CASES)/hierarchy_bad_lane.v $(HIERARCHY_CASES)/hierarchy_bad_top.v
	mkdir -p $(HIERARCHY_BAD)/db
	for level in lane top; do \
	  BAD_LEVEL=$$level BAD_OUT=$(HIERARCHY_BAD)/db $(HIERARCHY_OPENROAD) $(HIERARCHY_CASES)/hierarchy_bad_databases.tcl \
	    > $(HIERARCHY_BAD)/db/$$level.log 2>&1 || exit 1; \
	done

HIERARCHY_BAD_DBS = LANE_DB=$(HIERARCHY_BAD)/db/r2m_lane.odb TOP_DB=$(HIERARCHY_BAD)/db/r2m_top.odb OUT=$(HIERARCHY_BAD)

hierarchy-utilization-bad: $(HIERARCHY_BAD)/db/r2m_lane.odb $(HIERARCHY_BAD)/db/r2m_top.odb
	! $(HIERARCHY_BAD_DBS) $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPTS)/utilization.tcl > $(HIERARCHY_BAD)/utilization.log 2>&1
	grep '^FAIL utilization lane: .* 62.5% .* over 58%' $(HIERARCHY_BAD)/utilization.log

hierarchy-channels-bad: $(HIERARCHY_BAD)/db/r2m_top.odb
	! $(HIERARCHY_BAD_DBS) $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPTS)/channels.tcl > $(HIERARCHY_BAD)/channels.log 2>&1
	grep '^FAIL channels u_lane3 to u_lane4: 14.040 um' $(HIERARCHY_BAD)/channels.log
	test $$(grep -c '^FAIL' $(HIERARCHY_BAD)/channels.log) = 1

hierarchy-vt-share-bad: $(HIERARCHY_BAD)/db/r2m_lane.odb $(HIERARCHY_BAD)/db/r2m_top.odb
	! $(HIERARCHY_BAD_DBS) $(HIERARCHY_OPENROAD) $(HIERARCHY_SCRIPTS)/vt_share.tcl > $(HIERARCHY_BAD)/vt_share.log 2>&1
	grep '^FAIL vt-share lane: 10 cells, SLVT 6 (60.0%)' $(HIERARCHY_BAD)/vt_share.log
	grep '^PASS vt-share top' $(HIERARCHY_BAD)/vt_share.log
