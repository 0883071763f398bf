# Top level r2m_top: ORFS synthesis with the lanes as black boxes, then the
# project's own openroad stages on the lanes' abstract
#
# Every stage reruns when the content of its inputs changes, whatever their
# dates. Run from the project root, or include this file from its Makefile.

TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(TOP_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD ?= $(PROJECT_ROOT)/build/top
TOP_SDC ?= $(PROJECT_ROOT)/constraints/r2m_top_func_r2.sdc
TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/r2m_top.json))
TOP_LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/r2m_lane.json))
TOP_THREADS = 3

# The lanes' abstract
LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/lane/abstract
LANE_LEF ?= $(LANE_ABSTRACT)/r2m_lane.lef
LANE_LIB_SS ?= $(LANE_ABSTRACT)/r2m_lane_ss.lib
LANE_LIB_FF ?= $(LANE_ABSTRACT)/r2m_lane_ff.lib

TOP_FLOW = $(PROJECT_ROOT)/flow
TOP_STAGE = python3 $(TOP_FLOW)/common/stage_hash.py
TOP_OPENROAD = openroad -no_splash -exit -threads $(TOP_THREADS)
TOP_TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
TOP_KIT = $(TOP_FLOW)/common/kit.tcl $(TOP_FLOW)/top/settings.tcl

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is added here
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS_NETLIST = $(TOP_BUILD)/synth/orfs/results/asap7/r2m_top/base/1_2_yosys.v

.PHONY: top-synth top-floorplan top-place top-groute top-early top-all
top-synth: $(TOP_BUILD)/synth/.stamp
top-floorplan: $(TOP_BUILD)/scan/.stamp
top-place: $(TOP_BUILD)/place/.stamp
top-groute: $(TOP_BUILD)/groute/.stamp
top-all: top-groute top-early

# Synthesis
$(TOP_BUILD)/synth/.stamp: FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_RTL) $(TOP_LANE_RTL) $(TOP_FLOW)/top/config.mk $(TOP_SDC) \
	  --value="$(TOP_TOOLS)" --value="$(TOP_DONT_USE)" --out $(@D)/r2m_top.v \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-synth-run

# slang elaborates every instance in a module that is to be black-boxed, so
# the lane is read on its own first and written out with its ports alone.
.PHONY: top-synth-run
top-synth-run:
	rm -rf $(TOP_BUILD)/synth/orfs
	yosys -q -l $(TOP_BUILD)/synth/lane_blackbox.log -p "\
	  read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top r2m_lane $(TOP_LANE_RTL); \
	  blackbox r2m_lane; select =r2m_lane; \
	  write_verilog -noattr -selected -blackboxes $(TOP_BUILD)/synth/r2m_lane_blackbox.v"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(TOP_ORFS_NETLIST) \
	  DESIGN_CONFIG=$(TOP_FLOW)/top/config.mk WORK_HOME=$(TOP_BUILD)/synth/orfs \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
	  LANE_BLACKBOX=$(TOP_BUILD)/synth/r2m_lane_blackbox.v SDC_FILE=$(TOP_SDC) \
	  "DONT_USE_CELLS=$(TOP_DONT_USE)" \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/synth.log; exit 1)
	cp $(TOP_ORFS_NETLIST) $(TOP_BUILD)/synth/r2m_top.v
	cp $(TOP_BUILD)/synth/orfs/reports/asap7/r2m_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

# Floorplan, power grid and scan
$(TOP_BUILD)/floorplan/.stamp: $(TOP_BUILD)/synth/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/synth/r2m_top.v $(LANE_LEF) $(TOP_FLOW)/top/floorplan.tcl \
	  $(TOP_FLOW)/common/pins.tcl $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=floorplan \
	     SCRIPT=$(TOP_FLOW)/top/floorplan.tcl INPUT=$(TOP_BUILD)/synth/r2m_top.v

$(TOP_BUILD)/pdn/.stamp: $(TOP_BUILD)/floorplan/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/floorplan/r2m_top.odb $(TOP_FLOW)/top/pdn.tcl $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=pdn \
	     SCRIPT=$(TOP_FLOW)/top/pdn.tcl INPUT=$(TOP_BUILD)/floorplan/r2m_top.odb

$(TOP_BUILD)/scan/.stamp: $(TOP_BUILD)/pdn/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/pdn/r2m_top.odb $(TOP_FLOW)/common/scan.tcl \
	  $(TOP_FLOW)/common/clock_domains.tcl $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=scan \
	     SCRIPT=$(TOP_FLOW)/common/scan.tcl INPUT=$(TOP_BUILD)/pdn/r2m_top.odb

# Placement and a first global route
$(TOP_BUILD)/place/.stamp: $(TOP_BUILD)/scan/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/scan/r2m_top.odb $(TOP_BUILD)/scan/scan_chains.txt $(TOP_FLOW)/top/place.tcl $(TOP_SDC) \
	  $(wildcard $(LANE_LIB_SS) $(LANE_LIB_FF)) $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=place \
	     SCRIPT=$(TOP_FLOW)/top/place.tcl INPUT=$(TOP_BUILD)/scan/r2m_top.odb

$(TOP_BUILD)/groute/.stamp: $(TOP_BUILD)/place/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/place/r2m_top.odb $(TOP_FLOW)/top/groute.tcl $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=groute \
	     SCRIPT=$(TOP_FLOW)/top/groute.tcl INPUT=$(TOP_BUILD)/place/r2m_top.odb

# One openroad stage: STAGE, SCRIPT, INPUT
.PHONY: top-run
top-run:
	cd $(TOP_BUILD)/$(STAGE) && \
	  STAGE_INPUT=$(INPUT) STAGE_OUTPUT=$(TOP_BUILD)/$(STAGE)/r2m_top.odb \
	  LEVEL_SETTINGS=$(TOP_FLOW)/top/settings.tcl SDC_FILE=$(TOP_SDC) \
	  LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_FF=$(LANE_LIB_FF) \
	  DESIGN_NAME=r2m_top QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(SCRIPT) > $(TOP_BUILD)/$(STAGE)/$(STAGE).log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/$(STAGE)/$(STAGE).log; exit 1)

top-early: $(TOP_BUILD)/place/.stamp
	cd $(PROJECT_ROOT) && signoff run signoff/r2m_top.toml --early $(TOP_BUILD)/place/r2m_top.odb \
	  --out $(TOP_BUILD)/signoff_early -j $(TOP_THREADS)

.PHONY: FORCE
FORCE:
