# ORFS synthesis of the top level, with the lanes as black boxes
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = r2m_top
export PLATFORM = asap7

# The lane's own files stay out, except the package and the clock gate
# wrapper that the top shares. The lane itself comes in as a port-only
# module written by mk/top.mk, because slang elaborates every instance
# inside a module even when it is to be black-boxed.
TOP_FILES := $(shell python3 -c 'import json, sys; \
  top = json.load(open(sys.argv[1]))["files"]; \
  lane = set(json.load(open(sys.argv[2]))["files"]) - {"rtl/r2m_pkg.sv", "rtl/r2m_clock_gate.sv"}; \
  print(" ".join(f for f in top if f not in lane))' \
  $(TOP_ROOT)/designs/r2m_top.json $(TOP_ROOT)/designs/r2m_lane.json)
LANE_BLACKBOX ?= $(TOP_ROOT)/build/top/synth/r2m_lane_blackbox.v
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(TOP_FILES)) $(LANE_BLACKBOX)
export SDC_FILE ?= $(TOP_ROOT)/constraints/r2m_top_func_r2.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = r2m_lane

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The lane's synthesis settings, for the same reasons: slow corner, LVT for
# flops and clock buffers, ABC's area script over the whole netlist
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Flops must map to DFFHQNx1 for the scan swap, so mk/top.mk adds DFFHQx4 to
# DONT_USE_CELLS on the command line, where the platform cannot overwrite it.
