# Top level stages, included after flow/flow.mk

# The partition's abstract and timing views, from its own build unless given
PORT_VIEWS ?= $(PORT_BUILD)
export PORT_VIEWS
# Named in full: a wildcard is expanded when make reads this file, before a build from empty
# has written the views, so a second make would find them and redo every stage of the top.
TOP_PORT_VIEWS = $(PORT_VIEWS)/ashlar_port.lef $(foreach corner,FF SS TT,$(PORT_VIEWS)/ashlar_port_$(corner).lib)
TOP_FLOW := flow/ashlar_ipt

.PHONY: ipt-synth ipt-floorplan ipt-pdn ipt-place ipt-early

# Synthesis, with the partition and the SRAMs read as Liberty cells
$(TOP_BUILD)/synth.sha: $(TOP_RTL) $(TOP_FLOW)/config.mk flow/common/synth_clock_gates.tcl $(TOP_SDC) $(TOP_PORT_VIEWS) FORCE
	$(call flow_stamp,$(FLOW_DONT_USE))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sha
	$(call flow_synth,ashlar_ipt,TOP_SDC=$(CURDIR)/$(TOP_SDC) PORT_VIEWS=$(abspath $(PORT_VIEWS)))
ipt-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth.sha $(TOP_PORT_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/floorplan.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha | $(TOP_BUILD)/synth.v
	$(call flow_openroad,ashlar_ipt,floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_SDC))
ipt-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/pdn.sha: $(TOP_BUILD)/floorplan.sha $(TOP_FLOW)/pdn.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha | $(TOP_BUILD)/floorplan.odb
	$(call flow_openroad,ashlar_ipt,pdn,$(TOP_FLOW)/pdn.tcl,$(TOP_SDC))
ipt-pdn: $(TOP_BUILD)/pdn.odb

$(TOP_BUILD)/place.sha: $(TOP_BUILD)/pdn.sha $(TOP_FLOW)/place.tcl $(TOP_FLOW)/clock_gates.tcl flow/common/scan.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha | $(TOP_BUILD)/pdn.odb
	$(call flow_openroad,ashlar_ipt,place,$(TOP_FLOW)/place.tcl,$(TOP_SDC))
ipt-place: $(TOP_BUILD)/place.odb

# Hold the placed top's constraints and taps to the limits
ipt-early: $(TOP_BUILD)/place.odb
	signoff run signoff/ashlar_ipt.toml -j $(FLOW_CORES) -D port_views=$(PORT_VIEWS) \
	  --early $(TOP_BUILD)/place.odb --out build/signoff/ashlar_ipt.early
