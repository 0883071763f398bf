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
TOP_SCAN_SDC ?= $(PROJECT_ROOT)/constraints/r2m_top_scan_shift.sdc
TOP_R4_SDC ?= $(PROJECT_ROOT)/constraints/r2m_top_func_r4.sdc
TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/r2m_top.json))
TOP_LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/r2m_lane.json))
TOP_THREADS = 6
# Detailed routing, in the route and ECO stages, is most of the run and scales with threads, so it gets
# more of them.
TOP_ROUTE_THREADS = 12

# The lanes' abstract
LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/lane/abstract
LANE_LEF ?= $(LANE_ABSTRACT)/r2m_lane.lef
LANE_LIB_SS ?= $(LANE_ABSTRACT)/r2m_lane_ss.lib
LANE_LIB_TT ?= $(LANE_ABSTRACT)/r2m_lane_tt.lib
LANE_LIB_FF ?= $(LANE_ABSTRACT)/r2m_lane_ff.lib
LANE_GDS ?= $(PROJECT_ROOT)/build/lane/final/r2m_lane.gds

TOP_FLOW = $(PROJECT_ROOT)/flow
TOP_STAGE = python3 $(TOP_FLOW)/common/stage_hash.py
TOP_OPENROAD = openroad -no_splash -exit -threads $(or $(STAGE_THREADS),$(TOP_THREADS))
TOP_TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)
TOP_KIT = $(TOP_FLOW)/common/kit.tcl $(TOP_FLOW)/top/settings.tcl
TOP_TIMING = $(TOP_SDC) $(TOP_FLOW)/common/constraints.tcl $(TOP_FLOW)/common/reports.tcl $(TOP_FLOW)/top/views.tcl $(TOP_FLOW)/top/hold.tcl \
  $(LANE_LIB_SS) $(LANE_LIB_FF)
TOP_REPAIR = $(TOP_FLOW)/common/repair.tcl
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_VTS = L R SL

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is added here
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS_NETLIST = $(TOP_BUILD)/synth/orfs/results/asap7/r2m_top/base/1_2_yosys.v

.PHONY: top-synth top-floorplan top-place top-cts top-scan-hold top-groute top-route top-eco top-eco-scan top-slew top-last top-last-hold top-setup top-final top-early top-all
top-synth: $(TOP_BUILD)/synth/.stamp
top-floorplan: $(TOP_BUILD)/scan/.stamp
top-place: $(TOP_BUILD)/place/.stamp
top-cts: $(TOP_BUILD)/cts/.stamp
top-scan-hold: $(TOP_BUILD)/scan_hold/.stamp
top-groute: $(TOP_BUILD)/groute/.stamp
top-route: $(TOP_BUILD)/route/.stamp
top-eco: $(TOP_BUILD)/eco/.stamp
top-eco-scan: $(TOP_BUILD)/eco_scan/.stamp
top-slew: $(TOP_BUILD)/slew/.stamp
top-last: $(TOP_BUILD)/last/.stamp
top-last-hold: $(TOP_BUILD)/last_hold/.stamp
top-setup: $(TOP_BUILD)/setup_r4/.stamp
top-final: $(TOP_BUILD)/final/.stamp
top-all: top-final top-early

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

# Clock tree, scan_shift hold, global route, detailed route and ECO, each from the stage before
$(TOP_BUILD)/cts/.stamp: $(TOP_BUILD)/place/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/place/r2m_top.odb $(TOP_FLOW)/top/cts.tcl $(TOP_FLOW)/common/clock_domains.tcl \
	  $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=cts \
	     SCRIPT=$(TOP_FLOW)/top/cts.tcl INPUT=$(TOP_BUILD)/place/r2m_top.odb

# The hold stage reads the scan_shift set in a session of its own, because a
# second read_sdc adds to the first set instead of replacing it.
$(TOP_BUILD)/scan_hold/.stamp: $(TOP_BUILD)/cts/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/cts/r2m_top.odb $(TOP_FLOW)/top/scan_hold.tcl $(TOP_FLOW)/top/scan_mode.tcl $(TOP_SCAN_SDC) \
	  $(TOP_FLOW)/common/reports.tcl $(TOP_FLOW)/top/views.tcl $(TOP_FLOW)/top/hold.tcl $(LANE_LIB_SS) $(LANE_LIB_FF) $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=scan_hold \
	     SCRIPT=$(TOP_FLOW)/top/scan_hold.tcl INPUT=$(TOP_BUILD)/cts/r2m_top.odb TOP_SDC=$(TOP_SCAN_SDC)

$(TOP_BUILD)/groute/.stamp: $(TOP_BUILD)/scan_hold/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/scan_hold/r2m_top.odb $(TOP_FLOW)/top/groute.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_FLOW)/top/route_report.tcl $(TOP_TIMING) $(TOP_REPAIR) $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=groute \
	     SCRIPT=$(TOP_FLOW)/top/groute.tcl INPUT=$(TOP_BUILD)/scan_hold/r2m_top.odb ROUTE_WITH_OVERFLOW=$(ROUTE_WITH_OVERFLOW) \
	     CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS)

$(TOP_BUILD)/route/.stamp: $(TOP_BUILD)/groute/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/groute/r2m_top.odb $(TOP_FLOW)/top/route.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_TIMING) $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=route \
	     SCRIPT=$(TOP_FLOW)/top/route.tcl INPUT=$(TOP_BUILD)/groute/r2m_top.odb ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	     STAGE_THREADS=$(TOP_ROUTE_THREADS)

$(TOP_BUILD)/eco/.stamp: $(TOP_BUILD)/route/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/route/r2m_top.odb $(TOP_BUILD)/route/r2m_top.spef $(TOP_FLOW)/top/eco.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_FLOW)/top/eco_route.tcl \
	  $(TOP_TIMING) $(TOP_REPAIR) $(TOP_KIT) --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" --value="hold $(ECO_HOLD_PERCENT)" \
	  --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=eco \
	     SCRIPT=$(TOP_FLOW)/top/eco.tcl INPUT=$(TOP_BUILD)/route/r2m_top.odb STAGE_THREADS=$(TOP_ROUTE_THREADS)

# scan_shift hold on the routed wires, in a session of its own as after the clock tree
$(TOP_BUILD)/eco_scan/.stamp: $(TOP_BUILD)/eco/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/eco/r2m_top.odb $(TOP_BUILD)/eco/r2m_top.spef $(TOP_FLOW)/top/eco_scan.tcl $(TOP_FLOW)/top/sram_edge.tcl \
	  $(TOP_FLOW)/top/eco_route.tcl $(TOP_FLOW)/top/scan_mode.tcl $(TOP_SCAN_SDC) \
	  $(TOP_FLOW)/common/reports.tcl $(TOP_FLOW)/top/views.tcl $(TOP_FLOW)/top/hold.tcl $(LANE_LIB_SS) $(LANE_LIB_FF) $(TOP_KIT) \
	  --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" --value="hold $(ECO_HOLD_PERCENT)" --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=eco_scan \
	     SCRIPT=$(TOP_FLOW)/top/eco_scan.tcl INPUT=$(TOP_BUILD)/eco/r2m_top.odb TOP_SDC=$(TOP_SCAN_SDC) \
	     STAGE_THREADS=$(TOP_ROUTE_THREADS)

# Slew on the routed wires, after every stage that adds buffers
$(TOP_BUILD)/slew/.stamp: $(TOP_BUILD)/eco_scan/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/eco_scan/r2m_top.odb $(TOP_BUILD)/eco_scan/r2m_top.spef $(TOP_FLOW)/top/eco_slew.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_FLOW)/top/slew_repair.tcl \
	  $(TOP_FLOW)/top/eco_route.tcl $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" \
	  --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=slew \
	     SCRIPT=$(TOP_FLOW)/top/eco_slew.tcl INPUT=$(TOP_BUILD)/eco_scan/r2m_top.odb STAGE_THREADS=$(TOP_ROUTE_THREADS)

# The last violations on the routed wires: the router's, slew, and clock
# buffers across a macro from their registers, routed again in one route
$(TOP_BUILD)/last/.stamp: $(TOP_BUILD)/slew/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/slew/r2m_top.odb $(TOP_BUILD)/slew/r2m_top.spef $(TOP_BUILD)/slew/drc.rpt \
	  $(TOP_FLOW)/top/eco_last.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_FLOW)/top/last_fixes.tcl $(TOP_FLOW)/top/sram_edge_nets.py $(TOP_FLOW)/top/slew_repair.tcl $(TOP_FLOW)/top/eco_route.tcl \
	  $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" \
	  --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef $(@D)/drc.rpt \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=last \
	     SCRIPT=$(TOP_FLOW)/top/eco_last.tcl INPUT=$(TOP_BUILD)/slew/r2m_top.odb STAGE_THREADS=$(TOP_ROUTE_THREADS)

# Hold after the moved clock buffers, where it is negative, then slew on the stage's own wires
$(TOP_BUILD)/last_hold/.stamp: $(TOP_BUILD)/last/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/last/r2m_top.odb $(TOP_BUILD)/last/r2m_top.spef $(TOP_BUILD)/last/drc.rpt \
	  $(TOP_FLOW)/top/eco_last_hold.tcl $(TOP_FLOW)/top/sram_edge.tcl $(TOP_FLOW)/top/last_fixes.tcl $(TOP_FLOW)/top/sram_edge_nets.py $(TOP_FLOW)/top/slew_repair.tcl $(TOP_FLOW)/top/eco_route.tcl \
	  $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --value="threads $(TOP_ROUTE_THREADS)" \
	  --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef $(@D)/drc.rpt \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=last_hold \
	     SCRIPT=$(TOP_FLOW)/top/eco_last_hold.tcl INPUT=$(TOP_BUILD)/last/r2m_top.odb STAGE_THREADS=$(TOP_ROUTE_THREADS)

# Setup by threshold-voltage swaps, func_r2 and then func_r4, each in a
# session of its own
$(TOP_BUILD)/setup_r2/.stamp: $(TOP_BUILD)/last_hold/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/last_hold/r2m_top.odb $(TOP_BUILD)/last_hold/r2m_top.spef $(TOP_SETUP_SCRIPTS) \
	  $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-setup-run STAGE=setup_r2 INPUT=$(TOP_BUILD)/last_hold/r2m_top.odb

$(TOP_BUILD)/setup_r4/.stamp: $(TOP_BUILD)/setup_r2/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/setup_r2/r2m_top.odb $(TOP_BUILD)/setup_r2/r2m_top.spef $(TOP_SETUP_SCRIPTS) \
	  $(TOP_R4_SDC) $(TOP_TIMING) $(TOP_KIT) --value="$(TOP_TOOLS)" --out $(@D)/r2m_top.odb $(@D)/r2m_top.spef \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-setup-run STAGE=setup_r4 INPUT=$(TOP_BUILD)/setup_r2/r2m_top.odb \
	     TOP_SDC=$(TOP_R4_SDC)

# The swaps are chosen in one session and made on the input database in
# another, which keeps every wire (eco_setup_apply.tcl)
TOP_SETUP_SCRIPTS = $(TOP_FLOW)/top/eco_setup.tcl $(TOP_FLOW)/top/eco_setup_apply.tcl $(TOP_FLOW)/top/eco_route.tcl
.PHONY: top-setup-run
top-setup-run:
	$(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=$(STAGE) SCRIPT=$(TOP_FLOW)/top/eco_setup.tcl \
	  INPUT=$(INPUT) STAGE_LOG=choose
	$(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=$(STAGE) SCRIPT=$(TOP_FLOW)/top/eco_setup_apply.tcl \
	  INPUT=$(INPUT)

# Final database and GDS
$(TOP_BUILD)/final/.stamp: $(TOP_BUILD)/setup_r4/.stamp FORCE
	@mkdir -p $(@D)
	@$(TOP_STAGE) $@ --in $(TOP_BUILD)/setup_r4/r2m_top.odb $(TOP_FLOW)/top/final.tcl $(TOP_TIMING) $(TOP_KIT) $(LANE_GDS) \
	  --value="$(TOP_TOOLS) $(shell klayout -v 2>/dev/null)" \
	  --out $(@D)/r2m_top.odb $(@D)/r2m_top.def $(@D)/r2m_top.spef $(@D)/r2m_top.v $(@D)/r2m_top.gds \
	  -- $(MAKE) --no-print-directory -f $(TOP_MK) top-final-run

# The stream-out reads the technology from a .lyt whose LEF paths count from
# the DEF's folder. The lane's own GDS is merged last, so that the lane cell
# is drawn as in its library. The SRAMs stay empty cells under their LEF
# name, because the kit has no layout of them.
TOP_FINAL_INPUT ?= $(TOP_BUILD)/setup_r4/r2m_top.odb
.PHONY: top-final-run
top-final-run:
	$(MAKE) --no-print-directory -f $(TOP_MK) top-run STAGE=final \
	  SCRIPT=$(TOP_FLOW)/top/final.tcl INPUT=$(TOP_FINAL_INPUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final/klayout.lyt --reference-dir $(TOP_BUILD)/final \
	  --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(TOP_PLATFORM)/lef/fakeram7_64x256.lef $(LANE_LEF)
	cd $(TOP_BUILD)/final && rm -f r2m_top.gds && GDS_ALLOW_EMPTY='^fakeram7_64x256$$' \
	  klayout -zz -rd design_name=r2m_top -rd in_def=r2m_top.def \
	  -rd in_files="$(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=r2m_top.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > stream.log 2>&1 || (tail -30 stream.log; exit 1)

# One openroad stage: STAGE, SCRIPT, INPUT
.PHONY: top-run
top-run:
	cd $(TOP_BUILD)/$(STAGE) && \
	  STAGE_INPUT=$(INPUT) STAGE_OUTPUT=$(TOP_BUILD)/$(STAGE)/r2m_top.odb \
	  LEVEL_SETTINGS=$(TOP_FLOW)/top/settings.tcl SDC_FILE=$(TOP_SDC) \
	  LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_TT=$(LANE_LIB_TT) LANE_LIB_FF=$(LANE_LIB_FF) \
	  DESIGN_NAME=r2m_top ROUTE_WITH_OVERFLOW=$(ROUTE_WITH_OVERFLOW) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_HOLD_PERCENT=$(ECO_HOLD_PERCENT) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(SCRIPT) > $(TOP_BUILD)/$(STAGE)/$(or $(STAGE_LOG),$(STAGE)).log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/$(STAGE)/$(or $(STAGE_LOG),$(STAGE)).log; exit 1)

top-early: $(TOP_BUILD)/place/.stamp
	cd $(PROJECT_ROOT) && signoff run signoff/r2m_top.toml --early $(TOP_BUILD)/place/r2m_top.odb \
	  --out $(TOP_BUILD)/signoff_early -j $(TOP_THREADS)

.PHONY: FORCE
FORCE:
