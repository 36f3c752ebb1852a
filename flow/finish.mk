# Port partition from placement to hand-off, included after flow.mk

PORT_FINISH_SETTINGS := flow/ashlar_port/finish_settings.tcl
PORT_VIEW_DIR := $(PORT_BUILD)/views
PORT_CORNERS := SS TT FF
PORT_MODES := func shift
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PORT_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: port-cts port-route port-eco port-finish port-gds port-lef port-liberty port-netlist \
  port-spef port-sdc port-handoff

# Clock tree
$(PORT_BUILD)/cts.sha: $(PORT_BUILD)/place.sha flow/scripts/cts.tcl $(PORT_FINISH_SETTINGS) FORCE
	$(call flow_stamp)
$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.sha | $(PORT_BUILD)/place.odb
	$(call flow_openroad,ashlar_port,cts,flow/scripts/cts.tcl,$(PORT_SDC))
port-cts: $(PORT_BUILD)/cts.odb

# Routing and fill
$(PORT_BUILD)/route.sha: $(PORT_BUILD)/cts.sha flow/scripts/route.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/route.odb: $(PORT_BUILD)/route.sha | $(PORT_BUILD)/cts.odb
	$(call flow_openroad,ashlar_port,route,flow/scripts/route.tcl,$(PORT_SDC))
port-route: $(PORT_BUILD)/route.odb

# ECO on the routed database
$(PORT_BUILD)/eco.sha: $(PORT_BUILD)/route.sha flow/scripts/eco.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.sha | $(PORT_BUILD)/route.odb
	$(call flow_openroad,ashlar_port,eco,flow/scripts/eco.tcl,$(PORT_SDC))
port-eco: $(PORT_BUILD)/eco.odb

# Final database, DEF, netlist, abstract and parasitics
$(PORT_BUILD)/final.sha: $(PORT_BUILD)/eco.sha flow/scripts/finish.tcl FORCE
	$(call flow_stamp)
$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.sha | $(PORT_BUILD)/eco.odb
	mkdir -p $(PORT_VIEW_DIR)
	FINISH_STEP=final $(call flow_openroad,ashlar_port,final,flow/scripts/finish.tcl,$(PORT_SDC))
port-finish: $(PORT_BUILD)/final.odb
port-lef port-netlist port-spef: $(PORT_BUILD)/final.odb

# GDS, merged with the kit's cell layouts
$(PORT_BUILD)/gds.sha: $(PORT_BUILD)/final.sha flow/scripts/gds.py FORCE
	$(call flow_stamp)
$(PORT_BUILD)/final.gds: $(PORT_BUILD)/gds.sha | $(PORT_BUILD)/final.odb
	$(FLOW_RUN) ashlar_port gds klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PORT_CELL_LEFS)" -rd design_def=$(PORT_BUILD)/final.def \
	  -rd cells="$(PORT_CELL_GDS)" -rd top=ashlar_port -rd out=$@ \
	  -r flow/scripts/gds.py || { rm -f $@; exit 1; }
	cp $@ $(PORT_VIEW_DIR)/ashlar_port.gds
port-gds: $(PORT_BUILD)/final.gds

# Timing views, each corner in a session of its own
$(PORT_BUILD)/handoff.sha: $(PORT_BUILD)/final.sha flow/scripts/views_port.tcl $(foreach mode,$(PORT_MODES),constraints/ashlar_port_$(mode).sdc) FORCE
	$(call flow_stamp)
$(PORT_VIEW_DIR)/ashlar_port_%.lib: $(PORT_BUILD)/handoff.sha | $(PORT_BUILD)/final.odb
	CORNERS=$* \
	  $(call flow_openroad,ashlar_port,liberty_$*,flow/scripts/views_port.tcl,$(PORT_SDC))
port-liberty: $(foreach corner,$(PORT_CORNERS),$(PORT_VIEW_DIR)/ashlar_port_$(corner).lib)

# Constraints and timing of each mode on the final wires
$(PORT_VIEW_DIR)/ashlar_port_%.sdc: $(PORT_BUILD)/handoff.sha | $(PORT_BUILD)/final.odb
	FINISH_STEP=mode FINISH_MODE=$* \
	  $(call flow_openroad,ashlar_port,mode_$*,flow/scripts/finish.tcl,constraints/ashlar_port_$*.sdc)
port-sdc: $(foreach mode,$(PORT_MODES),$(PORT_VIEW_DIR)/ashlar_port_$(mode).sdc)

port-handoff: port-gds port-liberty port-sdc port-finish
