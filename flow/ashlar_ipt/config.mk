# Top level synthesis

export DESIGN_NAME = ashlar_ipt
export DESIGN_NICKNAME = ashlar_ipt
export PLATFORM = asap7

REPO_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_VIEWS ?= $(REPO_DIR)/build/ashlar_port

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                       $(REPO_DIR)/rtl/core/ashlar_core_pkg.sv \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(REPO_DIR)/rtl/core/*.sv))) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE = $(TOP_SDC)

# Read the partition and the SRAMs as Liberty cells, so that all three stay black boxes
# The partition's RTL is left out: read with it, the netlist would carry its default
# parameter on each instance, which OpenROAD's reader rejects.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PORT_VIEWS)/ashlar_port_SS.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PORT_VIEWS)/ashlar_port.lef

# Map at the slow corner, the one that sets the clock, for the 1 ns mclk
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep full adders out so that ABC maps carry logic for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# Gate the clocks of enabled flops ahead of flop mapping
# ASAP7 has no enable flop, so every enabled bit would otherwise keep a hold mux. Groups of
# fewer than eight flops keep their muxes.
export SYNTH_SCRIPT = $(REPO_DIR)/flow/common/synth_clock_gates.tcl
export CLOCK_GATE_MIN_FLOPS = 8

# Gate only where the enable has room
# A gate's clock pin is reached ahead of its flops by its own subtree's delay once the tree is
# built, and its enable loses that time. At placement the inverted banks' queues and the skid
# registers had under 150 ps of slack at their gates' enables, so they keep their muxes. The
# anchor banks' queues, the update engine and the command synchronizer had 149 to 757 ps. The
# input queues' entries are written on every arrival, so their enables start at flops.
export CLOCK_GATE_FLOPS = *g_anchor*u_bank.queue* *u_engine.* *u_command_sync.* *u_input_queue.entries*
