# Implementation flow, included by the top Makefile

# Every stage keeps a stamp (STAGE.sha) that lists the hashes of its inputs and of the stage
# before it. A stamp is rewritten only when that list changes, so stages follow content, not dates.

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_RUN := flow/scripts/run_stage.sh
include flow/common/synth.mk
FLOW_DONT_USE := $(SYNTH_DONT_USE)

PORT_SDC ?= constraints/ashlar_port_flow.sdc
TOP_SDC ?= constraints/ashlar_ipt_flow.sdc
PORT_SDC_FILES := $(PORT_SDC) constraints/ashlar_port_func.sdc
PORT_BUILD := build/ashlar_port
TOP_BUILD := build/ashlar_ipt

PORT_RTL := $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv))
TOP_RTL := $(sort $(wildcard rtl/*/*.sv))
FLOW_COMMON := flow/common/open.tcl flow/common/checks.tcl flow/common/constraints.tcl
FLOW_ENV = FLOW_DIR=$(CURDIR)/flow NUM_CORES=$(FLOW_CORES) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

.PHONY: FORCE

# Write a stamp from its prerequisites and the settings given as $(1)
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Run an OpenROAD stage: $(1) level, $(2) stage, $(3) script, $(4) SDC
define flow_openroad
	$(FLOW_ENV) LEVEL=$(1) BUILD_DIR=build/$(1) SDC_FILE=$(4) \
	  $(FLOW_RUN) $(1) $(2) openroad -no_init -exit $(3) || { rm -f $@; exit 1; }
endef

# Synthesize a level with ORFS: $(1) level, $(2) extra make arguments
define flow_synth
	rm -rf build/$(1)/orfs
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(FLOW_ENV) \
	  $(FLOW_RUN) $(1) synth $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2) \
	  $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@
endef

# Port partition
.PHONY: port-synth port-floorplan port-pdn port-place port-views

$(PORT_BUILD)/synth.sha: $(PORT_RTL) flow/ashlar_port/config.mk flow/common/synth.mk FORCE
	$(call flow_stamp,$(FLOW_DONT_USE))
$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.sha
	$(call flow_synth,ashlar_port,PORT_SDC=$(CURDIR)/$(PORT_SDC))
port-synth: $(PORT_BUILD)/synth.v

$(PORT_BUILD)/floorplan.sha: $(PORT_BUILD)/synth.sha $(FLOW_COMMON) flow/ashlar_port/settings.tcl flow/ashlar_port/floorplan.tcl $(PORT_SDC_FILES) FORCE
	$(call flow_stamp)
$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.sha | $(PORT_BUILD)/synth.v
	$(call flow_openroad,ashlar_port,floorplan,flow/ashlar_port/floorplan.tcl,$(PORT_SDC))
port-floorplan: $(PORT_BUILD)/floorplan.odb

$(PORT_BUILD)/pdn.sha: $(PORT_BUILD)/floorplan.sha flow/ashlar_port/pdn.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/pdn.odb: $(PORT_BUILD)/pdn.sha | $(PORT_BUILD)/floorplan.odb
	$(call flow_openroad,ashlar_port,pdn,flow/ashlar_port/pdn.tcl,$(PORT_SDC))
port-pdn: $(PORT_BUILD)/pdn.odb

$(PORT_BUILD)/place.sha: $(PORT_BUILD)/pdn.sha flow/scripts/place.tcl flow/common/scan.tcl flow/common/reports.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.sha | $(PORT_BUILD)/pdn.odb
	$(call flow_openroad,ashlar_port,place,flow/scripts/place.tcl,$(PORT_SDC))
port-place: $(PORT_BUILD)/place.odb

# Report placed timing in each sign-off mode
.PHONY: port-timing
port-timing: $(PORT_BUILD)/place.odb
	for mode in func shift; do \
	  $(FLOW_ENV) LEVEL=ashlar_port BUILD_DIR=$(PORT_BUILD) SDC_FILE=constraints/ashlar_port_$$mode.sdc \
	    TIMING_STAGE=place TIMING_MODE=$$mode $(FLOW_RUN) ashlar_port timing_$$mode \
	    openroad -no_init -exit flow/scripts/timing.tcl || exit 1; \
	done

# Write the partition's abstract and one timing view per corner, each corner in a session of its own
PORT_VIEW_STAGE ?= place
$(PORT_BUILD)/views.sha: $(PORT_BUILD)/$(PORT_VIEW_STAGE).sha flow/scripts/views.tcl FORCE
	$(call flow_stamp,$(PORT_VIEW_STAGE))
$(PORT_BUILD)/ashlar_port.lef: $(PORT_BUILD)/views.sha | $(PORT_BUILD)/$(PORT_VIEW_STAGE).odb
	for corner in SS TT FF; do \
	  $(FLOW_ENV) LEVEL=ashlar_port BUILD_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC) CORNERS=$$corner \
	    VIEW_STAGE=$(PORT_VIEW_STAGE) $(FLOW_RUN) ashlar_port views_$$corner \
	    openroad -no_init -exit flow/scripts/views.tcl || { rm -f $@; exit 1; }; \
	done
$(foreach corner,SS TT FF,$(PORT_BUILD)/ashlar_port_$(corner).lib): $(PORT_BUILD)/ashlar_port.lef ;
port-views: $(PORT_BUILD)/ashlar_port.lef

# The top level's stages are in flow/ashlar_ipt/ashlar_ipt.mk, which is included after this file.
