# Own checks on the final databases, included after flow.mk and finish.mk

CHECK_THREADS ?= 2
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift

# Final netlists, databases, parasitics and the placement logs that report the stitched chains
CHECK_PORT_NETLIST ?= $(PORT_BUILD)/views/ashlar_port.v
CHECK_PORT_DB ?= $(PORT_BUILD)/final.odb
CHECK_PORT_SPEF ?= $(PORT_BUILD)/views/ashlar_port_%CORNER%.spef
CHECK_PORT_STITCH ?= $(PORT_BUILD)/logs/place.log
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/views/ashlar_ipt.v
CHECK_TOP_DB ?= $(TOP_BUILD)/final.odb
CHECK_TOP_STITCH ?= $(TOP_BUILD)/logs/place.log

# The top's parasitics; with CHECK_TOP_SPEF= (empty) the top's nets have no wire RC, and flat
# timing fails its boundary_parasitics item
CHECK_TOP_SPEF ?= $(TOP_BUILD)/views/ashlar_ipt_%CORNER%.spef

CHECK_OUT ?= build/checks
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: checks scan-shift scan-shift-port scan-shift-ipt flat-timing $(FLAT_RUNS) targets-port targets-ipt

checks: scan-shift flat-timing boundary-spread targets-port targets-ipt

# Shift a pattern through every chain, the partition alone and the top with all 40 chains
scan-shift: scan-shift-port scan-shift-ipt

scan-shift-port:
	SCAN_OUT=$(CHECK_OUT)/scan_shift THREADS=$(CHECK_THREADS) \
	  scripts/scan_shift.sh port $(CHECK_PORT_NETLIST) $(CHECK_PORT_STITCH)

scan-shift-ipt:
	SCAN_OUT=$(CHECK_OUT)/scan_shift THREADS=$(CHECK_THREADS) \
	  scripts/scan_shift.sh top $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_TOP_STITCH) $(CHECK_PORT_STITCH)

# Time both levels flat, one session for each mode and corner
# Each session takes about ten minutes on CHECK_THREADS threads, so run them one after the
# other, and with make -k to see every session past the first that fails.
flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	mkdir -p $(CHECK_OUT)/flat_timing
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_NETLIST=$(CHECK_PORT_NETLIST) \
	  PORT_SPEF=$(subst %CORNER%,$(word 2,$(subst -, ,$*)),$(CHECK_PORT_SPEF)) \
	  TOP_SPEF=$(subst %CORNER%,$(word 2,$(subst -, ,$*)),$(CHECK_TOP_SPEF)) \
	  OUT=$(CHECK_OUT)/flat_timing FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_timing/$*.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|INFO|flat_timing:)' $(CHECK_OUT)/flat_timing/$*.log; exit 1; }
	grep -E '^(PASS|FAIL|INFO|flat_timing:)' $(CHECK_OUT)/flat_timing/$*.log

# Hold through each partition pin, read through the partition's timing views and read flat
# The views' reading is taken in a session of its own at each corner, and compared with flat
# timing's boundary_pins.rpt of the same corner (scripts/boundary_spread.py).
SPREAD_RUNS := $(foreach corner,SS FF,boundary-spread-$(corner))
.PHONY: boundary-spread $(SPREAD_RUNS)
boundary-spread: $(SPREAD_RUNS)

$(SPREAD_RUNS): boundary-spread-%: flat-timing-func-%
	mkdir -p $(CHECK_OUT)/boundary_spread
	CORNER=$* TOP_NETLIST=$(CHECK_TOP_NETLIST) PORT_VIEW=$(PORT_VIEW_DIR)/ashlar_port_$*.lib \
	  TOP_SPEF=$(subst %CORNER%,$*,$(CHECK_TOP_SPEF)) OUT=$(CHECK_OUT)/boundary_spread/views_$*.rpt \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/view_boundary.tcl \
	  > $(CHECK_OUT)/boundary_spread/views_$*.log 2>&1 || \
	  { grep -E '^(FAIL|view_boundary:)' $(CHECK_OUT)/boundary_spread/views_$*.log; exit 1; }
	python3 scripts/boundary_spread.py $(CHECK_OUT)/boundary_spread/views_$*.rpt \
	  $(CHECK_OUT)/flat_timing/func_$*/boundary_pins.rpt func.$* $(PORT_VIEW_DIR)/ashlar_port_$*.lib \
	  > $(CHECK_OUT)/boundary_spread/func_$*.txt || { cat $(CHECK_OUT)/boundary_spread/func_$*.txt; exit 1; }
	cat $(CHECK_OUT)/boundary_spread/func_$*.txt

# Targets that sign-off does not judge, on each level's final database
targets-port:
	MODE=final DB=$(CHECK_PORT_DB) openroad -exit -no_splash -no_init -threads 1 scripts/targets.tcl

targets-ipt:
	MODE=final DB=$(CHECK_TOP_DB) PARTITION_DB=$(CHECK_PORT_DB) \
	  openroad -exit -no_splash -no_init -threads 1 scripts/targets.tcl
