# Port partition synthesis

export DESIGN_NAME = ashlar_port
export DESIGN_NICKNAME = ashlar_port
export PLATFORM = asap7

REPO_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/port/*.sv))
export SDC_FILE = $(PORT_SDC)

# Map at the slow corner, the one that sets the clock, for the 1 ns mclk
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep full adders out so that ABC maps carry logic for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
