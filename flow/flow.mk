# Implementation flow, included by the top Makefile

# Every stage keeps a stamp (STAGE.sha) that lists the hashes of its inputs and of the stage
# before it. A stamp is rewritten only when that list changes, so stages follow content, not dates.

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_RUN := flow/scripts/run_stage.sh
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PORT_SDC ?= constraints/ashlar_port_flow.sdc
TOP_SDC ?= constraints/ashlar_ipt_flow.sdc
PORT_BUILD := build/ashlar_port
TOP_BUILD := build/ashlar_ipt

PORT_RTL := $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv))
TOP_RTL := $(sort $(wildcard rtl/*/*.sv))
FLOW_COMMON := flow/common/open.tcl flow/common/constraints.tcl flow/common/reports.tcl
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

$(PORT_BUILD)/synth.sha: $(PORT_RTL) flow/ashlar_port/config.mk $(PORT_SDC) FORCE
	$(call flow_stamp,$(FLOW_DONT_USE))
$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.sha
	$(call flow_synth,ashlar_port,PORT_SDC=$(CURDIR)/$(PORT_SDC))
port-synth: $(PORT_BUILD)/synth.v

$(PORT_BUILD)/floorplan.sha: $(PORT_BUILD)/synth.sha $(FLOW_COMMON) flow/ashlar_port/settings.tcl flow/ashlar_port/floorplan.tcl $(PORT_SDC) FORCE
	$(call flow_stamp)
$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.sha | $(PORT_BUILD)/synth.v
	$(call flow_openroad,ashlar_port,floorplan,flow/ashlar_port/floorplan.tcl,$(PORT_SDC))
port-floorplan: $(PORT_BUILD)/floorplan.odb

$(PORT_BUILD)/pdn.sha: $(PORT_BUILD)/floorplan.sha flow/ashlar_port/pdn.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/pdn.odb: $(PORT_BUILD)/pdn.sha | $(PORT_BUILD)/floorplan.odb
	$(call flow_openroad,ashlar_port,pdn,flow/ashlar_port/pdn.tcl,$(PORT_SDC))
port-pdn: $(PORT_BUILD)/pdn.odb

$(PORT_BUILD)/place.sha: $(PORT_BUILD)/pdn.sha flow/scripts/place.tcl flow/common/scan.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.sha | $(PORT_BUILD)/pdn.odb
	$(call flow_openroad,ashlar_port,place,flow/scripts/place.tcl,$(PORT_SDC))
port-place: $(PORT_BUILD)/place.odb

# Write the partition's abstract and one timing view per corner, each corner in a session of its own
PORT_VIEW_STAGE ?= place
PORT_VIEWS := $(PORT_BUILD)/ashlar_port.lef $(foreach corner,SS TT FF,$(PORT_BUILD)/ashlar_port_$(corner).lib)
$(PORT_BUILD)/views.sha: $(PORT_BUILD)/$(PORT_VIEW_STAGE).sha flow/scripts/views.tcl FORCE
	$(call flow_stamp,$(PORT_VIEW_STAGE))
$(PORT_BUILD)/ashlar_port.lef: $(PORT_BUILD)/views.sha | $(PORT_BUILD)/$(PORT_VIEW_STAGE).odb
	for corner in SS TT FF; do \
	  $(FLOW_ENV) LEVEL=ashlar_port BUILD_DIR=$(PORT_BUILD) SDC_FILE=$(PORT_SDC) CORNERS=$$corner \
	    VIEW_STAGE=$(PORT_VIEW_STAGE) $(FLOW_RUN) ashlar_port views_$$corner \
	    openroad -no_init -exit flow/scripts/views.tcl || { rm -f $@; exit 1; }; \
	done
port-views: $(PORT_BUILD)/ashlar_port.lef

# Top level
.PHONY: top-synth top-floorplan top-pdn top-place

$(TOP_BUILD)/synth.sha: $(TOP_RTL) flow/ashlar_ipt/config.mk $(TOP_SDC) FORCE
	$(call flow_stamp,$(FLOW_DONT_USE))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha
	$(call flow_synth,ashlar_ipt,TOP_SDC=$(CURDIR)/$(TOP_SDC))
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth.sha $(PORT_BUILD)/views.sha $(FLOW_COMMON) flow/ashlar_ipt/settings.tcl flow/ashlar_ipt/floorplan.tcl $(TOP_SDC) FORCE
	$(call flow_stamp)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha | $(TOP_BUILD)/synth.v $(PORT_BUILD)/ashlar_port.lef
	$(call flow_openroad,ashlar_ipt,floorplan,flow/ashlar_ipt/floorplan.tcl,$(TOP_SDC))
top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/pdn.sha: $(TOP_BUILD)/floorplan.sha flow/ashlar_ipt/pdn.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha | $(TOP_BUILD)/floorplan.odb
	$(call flow_openroad,ashlar_ipt,pdn,flow/ashlar_ipt/pdn.tcl,$(TOP_SDC))
top-pdn: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/place.sha: $(TOP_BUILD)/pdn.sha flow/scripts/place.tcl flow/common/scan.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha | $(TOP_BUILD)/pdn.odb
	$(call flow_openroad,ashlar_ipt,place,flow/scripts/place.tcl,$(TOP_SDC))
top-place: $(TOP_BUILD)/place.odb
