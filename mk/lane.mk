# Lane partition r2m_lane: ORFS synthesis, then the project's own openroad stages
#
# Every stage reruns when the content of its inputs changes, whatever their
# dates. Run from the project root, or include this file from its Makefile.

LANE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(LANE_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LANE_BUILD ?= $(PROJECT_ROOT)/build/lane
LANE_SDC ?= $(PROJECT_ROOT)/constraints/r2m_lane_func_r2.sdc
LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/r2m_lane.json))
LANE_THREADS = 8

LANE_FLOW = $(PROJECT_ROOT)/flow
LANE_STAGE = python3 $(LANE_FLOW)/common/stage_hash.py
LANE_OPENROAD = openroad -no_splash -exit -threads $(LANE_THREADS)
LANE_TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
LANE_KIT = $(LANE_FLOW)/common/kit.tcl $(LANE_FLOW)/common/reports.tcl
LANE_SETTINGS = $(LANE_FLOW)/lane/settings.tcl
LANE_SDC_FLOW = $(LANE_FLOW)/common/constraints.tcl
LANE_REPAIR = $(LANE_FLOW)/common/repair.tcl
LANE_PLATFORM = $(FLOW_HOME)/platforms/asap7
LANE_VTS = L R SL

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is added here
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-groute lane-route lane-eco lane-hold-vt lane-final
.PHONY: lane-abstract lane-early lane-check lane-check-bad lane-all
lane-synth: $(LANE_BUILD)/synth/.stamp
lane-floorplan: $(LANE_BUILD)/scan/.stamp
lane-place: $(LANE_BUILD)/place/.stamp
lane-cts: $(LANE_BUILD)/cts/.stamp
lane-groute: $(LANE_BUILD)/groute/.stamp
lane-route: $(LANE_BUILD)/route/.stamp
lane-eco: $(LANE_BUILD)/eco/.stamp
lane-hold-vt: $(LANE_BUILD)/hold_vt/.stamp
lane-final: $(LANE_BUILD)/final/.stamp
lane-abstract: $(LANE_BUILD)/abstract/.stamp
lane-all: lane-abstract lane-check

# Synthesis
$(LANE_BUILD)/synth/.stamp: FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_RTL) $(LANE_FLOW)/lane/config.mk $(LANE_SDC) \
	  --value="$(LANE_TOOLS)" --value="$(LANE_DONT_USE)" --out $(@D)/r2m_lane.v \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-synth-run

.PHONY: lane-synth-run
lane-synth-run:
	rm -rf $(LANE_BUILD)/synth/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile synth \
	  DESIGN_CONFIG=$(LANE_FLOW)/lane/config.mk WORK_HOME=$(LANE_BUILD)/synth/orfs \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LANE_THREADS) \
	  "VERILOG_FILES=$(LANE_RTL)" SDC_FILE=$(LANE_SDC) "DONT_USE_CELLS=$(LANE_DONT_USE)" \
	  > $(LANE_BUILD)/synth/synth.log 2>&1 || (tail -30 $(LANE_BUILD)/synth/synth.log; exit 1)
	cp $(LANE_BUILD)/synth/orfs/results/asap7/r2m_lane/base/1_2_yosys.v $(LANE_BUILD)/synth/r2m_lane.v
	cp $(LANE_BUILD)/synth/orfs/reports/asap7/r2m_lane/base/synth_stat.txt $(LANE_BUILD)/synth/synth_stat.txt

# Floorplan, power grid and scan
$(LANE_BUILD)/floorplan/.stamp: $(LANE_BUILD)/synth/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/synth/r2m_lane.v $(LANE_FLOW)/lane/floorplan.tcl \
	  $(LANE_FLOW)/common/pins.tcl $(LANE_KIT) $(LANE_SETTINGS) --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=floorplan \
	     SCRIPT=$(LANE_FLOW)/lane/floorplan.tcl INPUT=$(LANE_BUILD)/synth/r2m_lane.v

$(LANE_BUILD)/pdn/.stamp: $(LANE_BUILD)/floorplan/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/floorplan/r2m_lane.odb $(LANE_FLOW)/lane/pdn.tcl $(LANE_KIT) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=pdn \
	     SCRIPT=$(LANE_FLOW)/lane/pdn.tcl INPUT=$(LANE_BUILD)/floorplan/r2m_lane.odb

$(LANE_BUILD)/scan/.stamp: $(LANE_BUILD)/pdn/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/pdn/r2m_lane.odb $(LANE_FLOW)/common/scan.tcl \
	  $(LANE_FLOW)/common/clock_domains.tcl $(LANE_KIT) $(LANE_SETTINGS) --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=scan \
	     SCRIPT=$(LANE_FLOW)/common/scan.tcl INPUT=$(LANE_BUILD)/pdn/r2m_lane.odb

# Placement
$(LANE_BUILD)/place/.stamp: $(LANE_BUILD)/scan/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/scan/r2m_lane.odb $(LANE_FLOW)/lane/place.tcl $(LANE_SDC) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=place \
	     SCRIPT=$(LANE_FLOW)/lane/place.tcl INPUT=$(LANE_BUILD)/scan/r2m_lane.odb

# Clock tree, global route, detailed route and ECO, each from the stage before
$(LANE_BUILD)/cts/.stamp: $(LANE_BUILD)/place/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/place/r2m_lane.odb $(LANE_FLOW)/lane/cts.tcl $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=cts \
	     SCRIPT=$(LANE_FLOW)/lane/cts.tcl INPUT=$(LANE_BUILD)/place/r2m_lane.odb

$(LANE_BUILD)/groute/.stamp: $(LANE_BUILD)/cts/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/cts/r2m_lane.odb $(LANE_FLOW)/lane/groute.tcl $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_REPAIR) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=groute \
	     SCRIPT=$(LANE_FLOW)/lane/groute.tcl INPUT=$(LANE_BUILD)/cts/r2m_lane.odb

$(LANE_BUILD)/route/.stamp: $(LANE_BUILD)/groute/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/groute/r2m_lane.odb $(LANE_FLOW)/lane/route.tcl $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb $(@D)/r2m_lane.spef \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=route \
	     SCRIPT=$(LANE_FLOW)/lane/route.tcl INPUT=$(LANE_BUILD)/groute/r2m_lane.odb

$(LANE_BUILD)/eco/.stamp: $(LANE_BUILD)/route/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/route/r2m_lane.odb $(LANE_BUILD)/route/r2m_lane.spef $(LANE_FLOW)/lane/eco.tcl $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_REPAIR) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=eco \
	     SCRIPT=$(LANE_FLOW)/lane/eco.tcl INPUT=$(LANE_BUILD)/route/r2m_lane.odb

# The last hold misses, by threshold-voltage swaps that keep every wire
$(LANE_BUILD)/hold_vt/.stamp: $(LANE_BUILD)/eco/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/eco/r2m_lane.odb $(LANE_FLOW)/lane/hold_vt.tcl $(LANE_FLOW)/lane/hold_vt_apply.tcl \
	  $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.odb $(@D)/swaps.txt \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-hold-vt-run

.PHONY: lane-hold-vt-run
lane-hold-vt-run:
	rm -f $(LANE_BUILD)/hold_vt/swaps.txt
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=hold_vt \
	  SCRIPT=$(LANE_FLOW)/lane/hold_vt.tcl INPUT=$(LANE_BUILD)/eco/r2m_lane.odb LOG=hold_vt
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=hold_vt \
	  SCRIPT=$(LANE_FLOW)/lane/hold_vt_apply.tcl INPUT=$(LANE_BUILD)/eco/r2m_lane.odb LOG=hold_vt_apply

# Final database and GDS
$(LANE_BUILD)/final/.stamp: $(LANE_BUILD)/hold_vt/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_BUILD)/hold_vt/r2m_lane.odb $(LANE_FLOW)/lane/final.tcl $(LANE_SDC) $(LANE_SDC_FLOW) $(LANE_KIT) $(LANE_SETTINGS) \
	  --value="$(LANE_TOOLS) $(shell klayout -v 2>/dev/null)" \
	  --out $(@D)/r2m_lane.odb $(@D)/r2m_lane.def $(@D)/r2m_lane.spef $(@D)/r2m_lane.gds \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-final-run

# The stream-out reads the technology from a .lyt whose LEF paths count from
# the DEF's folder, and keeps the kit's cells as instances.
LANE_FINAL_INPUT ?= $(LANE_BUILD)/hold_vt/r2m_lane.odb
.PHONY: lane-final-run
lane-final-run:
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=final \
	  SCRIPT=$(LANE_FLOW)/lane/final.tcl INPUT=$(LANE_FINAL_INPUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/final/klayout.lyt --reference-dir $(LANE_BUILD)/final \
	  --lef-files $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(LANE_VTS),$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	cd $(LANE_BUILD)/final && rm -f r2m_lane.gds && klayout -zz -rd design_name=r2m_lane -rd in_def=r2m_lane.def \
	  -rd in_files="$(foreach vt,$(LANE_VTS),$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=r2m_lane.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > stream.log 2>&1 || (tail -30 stream.log; exit 1)

# Abstract for the top from the routed lane, one corner a session
LANE_ABSTRACT_SOURCE = $(LANE_BUILD)/final/r2m_lane.odb
$(LANE_BUILD)/abstract/.stamp: $(LANE_BUILD)/final/.stamp FORCE
	@mkdir -p $(@D)
	@$(LANE_STAGE) $@ --in $(LANE_ABSTRACT_SOURCE) $(LANE_BUILD)/final/r2m_lane.spef $(LANE_FLOW)/common/abstract.tcl $(LANE_SDC) \
	  $(LANE_KIT) --value="$(LANE_TOOLS)" --out $(@D)/r2m_lane.lef $(@D)/r2m_lane_ss.lib $(@D)/r2m_lane_tt.lib $(@D)/r2m_lane_ff.lib \
	  -- $(MAKE) --no-print-directory -f $(LANE_MK) lane-abstract-run

.PHONY: lane-abstract-run
lane-abstract-run:
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=abstract CORNER=ss \
	  SCRIPT=$(LANE_FLOW)/common/abstract.tcl INPUT=$(LANE_ABSTRACT_SOURCE)
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=abstract CORNER=tt \
	  SCRIPT=$(LANE_FLOW)/common/abstract.tcl INPUT=$(LANE_ABSTRACT_SOURCE)
	$(MAKE) --no-print-directory -f $(LANE_MK) lane-run STAGE=abstract CORNER=ff \
	  SCRIPT=$(LANE_FLOW)/common/abstract.tcl INPUT=$(LANE_ABSTRACT_SOURCE)

# One openroad stage: STAGE, SCRIPT, INPUT (and CORNER for the abstract)
.PHONY: lane-run
lane-run:
	cd $(LANE_BUILD)/$(STAGE) && \
	  STAGE_INPUT=$(INPUT) STAGE_OUTPUT=$(LANE_BUILD)/$(STAGE)/r2m_lane.odb \
	  LEVEL_SETTINGS=$(LANE_SETTINGS) SDC_FILE=$(LANE_SDC) CORNER=$(CORNER) \
	  DESIGN_NAME=r2m_lane QT_QPA_PLATFORM=offscreen \
	  $(LANE_OPENROAD) $(SCRIPT) > $(LANE_BUILD)/$(STAGE)/$(or $(LOG),$(STAGE)$(CORNER)).log 2>&1 \
	  || (tail -30 $(LANE_BUILD)/$(STAGE)/$(or $(LOG),$(STAGE)$(CORNER)).log; exit 1)

# Checks
lane-check: $(LANE_BUILD)/place/.stamp
	CHECK_DB=$(LANE_BUILD)/place/r2m_lane.odb CHECK_SETTINGS=$(LANE_SETTINGS) \
	  CHECK_TARGETS=$(LANE_FLOW)/lane/targets.tcl \
	  $(LANE_OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a database with a misplaced pin and a broken chain
lane-check-bad: $(LANE_BUILD)/place/.stamp
	mkdir -p $(LANE_BUILD)/check_bad
	CHECK_DB=$(LANE_BUILD)/place/r2m_lane.odb BAD_DB=$(LANE_BUILD)/check_bad/r2m_lane.odb \
	  $(LANE_OPENROAD) $(PROJECT_ROOT)/tests/cases/lane_floorplan_bad.tcl > $(LANE_BUILD)/check_bad/make_bad.log 2>&1
	! CHECK_DB=$(LANE_BUILD)/check_bad/r2m_lane.odb CHECK_SETTINGS=$(LANE_SETTINGS) \
	  CHECK_TARGETS=$(LANE_FLOW)/lane/targets.tcl \
	  $(LANE_OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(LANE_BUILD)/check_bad/check.log 2>&1
	grep '^FAIL' $(LANE_BUILD)/check_bad/check.log
	grep -q '^FAIL pins' $(LANE_BUILD)/check_bad/check.log
	grep -q '^FAIL chain/1' $(LANE_BUILD)/check_bad/check.log
	grep -q '^FAIL chains/complete' $(LANE_BUILD)/check_bad/check.log

lane-early: $(LANE_BUILD)/place/.stamp
	cd $(PROJECT_ROOT) && signoff run signoff/r2m_lane.toml --early $(LANE_BUILD)/place/r2m_lane.odb \
	  --out $(LANE_BUILD)/signoff_early -j $(LANE_THREADS)

.PHONY: FORCE
FORCE:
