# ORFS synthesis of the lane partition
LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = r2m_lane
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(LANE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_ROOT)/designs/r2m_lane.json))
export SDC_FILE ?= $(LANE_ROOT)/constraints/r2m_lane_func_r2.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, because the platform defaults to the fast one
export CORNER = WC

# The first Vt gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC's speed script give slow logic on
# ASAP7 at this size. ABC's area script, despite its name, maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# ORFS takes ABC's target from the SDC's text, which misses a period given
# through a variable, so the clk_ring period is set here
export ABC_CLOCK_PERIOD_IN_PS = 1000

