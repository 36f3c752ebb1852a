# Top level from placement to hand-off, included after ashlar_ipt.mk and finish.mk

TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_FINISH_SETTINGS := $(TOP_FLOW)/finish_settings.tcl $(TOP_FLOW)/groups.tcl $(TOP_FLOW)/report.tcl

# From the clock tree on, the top reads the partition's final views. Synthesis and placement
# read the views written at the partition's placement, whose abstract has the same outline,
# pins and obstructions, so that the top can start before the partition is routed.
TOP_FINAL_VIEWS := $(abspath $(PORT_VIEW_DIR))
TOP_FINAL_VIEW_FILES := $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.gds \
  $(foreach corner,$(PORT_CORNERS),$(PORT_VIEW_DIR)/ashlar_port_$(corner).lib)
TOP_STAGE = PORT_VIEWS=$(TOP_FINAL_VIEWS) $(call flow_openroad,ashlar_ipt,$(1),$(2),$(3))

# The repairing stages load SS and FF, the corners that sign-off judges. With TT loaded as well,
# repair_timing at this level did not finish its first pass in five minutes.
TOP_REPAIR = CORNERS="SS FF" $(TOP_STAGE)

# Threads of the top's stages
# Detailed routing at this level follows the thread count: rebuilt on 4 threads from the same
# clock-tree database, 29,862 of its 67,224 nets came out with other parasitics. Every stage from
# the floorplan to the hold touch-up is pinned to one count, so that a rebuild repeats the record.
# The partition came out byte for byte the same on 4 and 8. 'private' keeps the setting from the
# stages these ones call for.
TOP_ROUTE_CORES := 12
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb \
  $(TOP_BUILD)/cts.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco_repair.odb \
  $(TOP_BUILD)/close_setup.odb $(TOP_BUILD)/close_skew.odb $(TOP_BUILD)/close_balance.odb \
  $(TOP_BUILD)/close_shift.odb \
  $(TOP_BUILD)/close_hold.odb $(TOP_BUILD)/close_route.odb $(TOP_BUILD)/close_touch.odb \
  $(TOP_BUILD)/eco.odb: private FLOW_CORES = $(TOP_ROUTE_CORES)

.PHONY: ipt-cts ipt-route ipt-eco ipt-finish ipt-gds ipt-sdc ipt-liberty ipt-scan-map ipt-sources ipt-handoff

# Clock tree
# The scan-clock delay into the partitions is measured in shift mode at FF, the corner where
# its hold binds, before the functional hold repair. Hold in shift mode is repaired last.
$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/place.sha $(TOP_FLOW)/cts_gated.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_shift.tcl \
  $(TOP_FLOW)/cts_hold.tcl $(TOP_FLOW)/cts_shift_hold.tcl $(TOP_FINISH_SETTINGS) $(TOP_SDC) \
  constraints/ashlar_ipt_func.sdc constraints/ashlar_ipt_shift.sdc $(TOP_FINAL_VIEW_FILES) FORCE
	$(call flow_stamp)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha | $(TOP_BUILD)/place.odb
	CORNERS=SS $(call TOP_STAGE,cts_gated,$(TOP_FLOW)/cts_gated.tcl,$(TOP_SDC))
	CORNERS=SS $(call TOP_STAGE,cts,$(TOP_FLOW)/cts.tcl,$(TOP_SDC))
	CORNERS=FF $(call TOP_STAGE,cts_shift,$(TOP_FLOW)/cts_shift.tcl,constraints/ashlar_ipt_shift.sdc)
	$(call TOP_REPAIR,cts_hold,$(TOP_FLOW)/cts_hold.tcl,$(TOP_SDC))
	$(call TOP_REPAIR,cts_shift_hold,$(TOP_FLOW)/cts_shift_hold.tcl,constraints/ashlar_ipt_shift.sdc)
ipt-cts: $(TOP_BUILD)/cts.odb

# Routing and fill
$(TOP_BUILD)/route.sha: $(TOP_BUILD)/cts.sha flow/scripts/route.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha | $(TOP_BUILD)/cts.odb
	$(call TOP_REPAIR,route,flow/scripts/route.tcl,$(TOP_SDC))
ipt-route: $(TOP_BUILD)/route.odb

# ECO on the routed database
# Hold in shift mode is repaired first, on the extracted routed wires, and the functional ECO
# reroutes the nets of its delay cells with its own.
# Setup repair works on every failing endpoint (percent). On the worst endpoint alone it stopped
# at a clock gate's enable (-46.7 ps) and left 3,810 endpoints inside its margin, and the
# rerouted top read -47.7 ps at SS on 588 endpoints. On the same routed top, repair of every
# endpoint left 667 inside the margin and the rerouted top read -39.2 ps on 13 endpoints, for
# about an hour more of repair.
TOP_ECO_SETUP_TNS := 100
$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/route.sha flow/scripts/eco.tcl $(TOP_FLOW)/eco_shift.tcl FORCE
	$(call flow_stamp,$(TOP_ECO_SETUP_TNS))
$(TOP_BUILD)/eco_repair.odb: $(TOP_BUILD)/eco.sha | $(TOP_BUILD)/route.odb
	$(call TOP_REPAIR,eco_shift,$(TOP_FLOW)/eco_shift.tcl,constraints/ashlar_ipt_shift.sdc)
	ECO_INPUT=route_shift ECO_SETUP_TNS=$(TOP_ECO_SETUP_TNS) \
	  $(call TOP_REPAIR,eco,flow/scripts/eco.tcl,$(TOP_SDC))
	mv $(TOP_BUILD)/eco.odb $@

# Closing ECO on the repaired routed database
# Setup is repaired once more on the extracted wires, now with buffering, which the functional
# ECO leaves out. Setup at clock gates and SRAMs that this could not mend is closed by clock
# skew, the clock trees of both levels are balanced into the flat skew window, shift-mode hold
# is repaired on the result, then functional hold, and only the changed nets are rerouted. The
# balance step runs at SS alone, the corner at which flat timing judges skew.
TOP_CLOSE_SCRIPTS := $(TOP_FLOW)/eco_close.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/eco_skew.tcl \
  $(TOP_FLOW)/eco_balance.tcl $(TOP_FLOW)/close_settings.tcl constraints/ashlar_port_func.sdc
$(TOP_BUILD)/close.sha: $(TOP_BUILD)/eco.sha $(TOP_CLOSE_SCRIPTS) FORCE
	$(call flow_stamp)
$(TOP_BUILD)/close_setup.odb: $(TOP_BUILD)/close.sha | $(TOP_BUILD)/eco_repair.odb
	CLOSE_STEP=setup $(call TOP_REPAIR,close_setup,$(TOP_FLOW)/eco_close.tcl,$(TOP_SDC))
$(TOP_BUILD)/close_skew.odb: $(TOP_BUILD)/close_setup.odb
	CLOSE_STEP=skew $(call TOP_REPAIR,close_skew,$(TOP_FLOW)/eco_close.tcl,$(TOP_SDC))
$(TOP_BUILD)/close_balance.odb: $(TOP_BUILD)/close_skew.odb
	CLOSE_STEP=balance CORNERS=SS $(call TOP_STAGE,close_balance,$(TOP_FLOW)/eco_close.tcl,$(TOP_SDC))
$(TOP_BUILD)/close_shift.odb: $(TOP_BUILD)/close_balance.odb
	CLOSE_STEP=shift $(call TOP_REPAIR,close_shift,$(TOP_FLOW)/eco_close.tcl,constraints/ashlar_ipt_shift.sdc)
$(TOP_BUILD)/close_hold.odb: $(TOP_BUILD)/close_shift.odb
	CLOSE_STEP=hold $(call TOP_REPAIR,close_hold,$(TOP_FLOW)/eco_close.tcl,$(TOP_SDC))
$(TOP_BUILD)/close_route.odb: $(TOP_BUILD)/close_hold.odb
	CLOSE_STEP=route $(call TOP_REPAIR,close_route,$(TOP_FLOW)/eco_close.tcl,$(TOP_SDC))
	mv $(TOP_BUILD)/eco.odb $@

# Hold touch-up on the extracted wires of the rerouted database
# The hold step's placement estimates on the changed nets left 5 endpoints 2.3 ps short of hold
# at FF once they were routed.
$(TOP_BUILD)/touch.sha: $(TOP_BUILD)/close.sha $(TOP_FLOW)/eco_touch.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/close_touch.odb: $(TOP_BUILD)/touch.sha | $(TOP_BUILD)/close_route.odb
	$(call TOP_REPAIR,close_touch,$(TOP_FLOW)/eco_touch.tcl,$(TOP_SDC))
	mv $(TOP_BUILD)/eco.odb $@

# Net names that clash with cell names
$(TOP_BUILD)/names.sha: $(TOP_BUILD)/touch.sha $(TOP_FLOW)/eco_names.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/names.sha | $(TOP_BUILD)/close_touch.odb
	$(call TOP_STAGE,close_names,$(TOP_FLOW)/eco_names.tcl,$(TOP_SDC))
ipt-eco: $(TOP_BUILD)/eco.odb

# Final database, DEF, netlist and parasitics
$(TOP_BUILD)/final.sha: $(TOP_BUILD)/names.sha flow/scripts/finish.tcl FORCE
	$(call flow_stamp)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sha | $(TOP_BUILD)/eco.odb
	mkdir -p $(TOP_VIEW_DIR)
	FINISH_STEP=final $(call TOP_STAGE,final,flow/scripts/finish.tcl,$(TOP_SDC))
ipt-finish: $(TOP_BUILD)/final.odb

# GDS, merged with the partition's and the kit's cell layouts
# The fakeram SRAMs have no layout of their own and keep only their outline.
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(TOP_FINAL_VIEWS)/ashlar_port.lef
$(TOP_BUILD)/gds.sha: $(TOP_BUILD)/final.sha $(PORT_BUILD)/gds.sha flow/scripts/gds.py \
  $(TOP_FLOW)/sram_outlines.py FORCE
	$(call flow_stamp)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sha | $(TOP_BUILD)/final.odb
	$(FLOW_RUN) ashlar_ipt gds klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PORT_CELL_LEFS) $(TOP_MACRO_LEFS)" -rd design_def=$(TOP_BUILD)/final.def \
	  -rd blocks=$(TOP_FINAL_VIEWS)/ashlar_port.gds -rd keep="fakeram*" \
	  -rd cells="$(PORT_CELL_GDS)" -rd top=ashlar_ipt -rd out=$@ \
	  -r flow/scripts/gds.py || { rm -f $@; exit 1; }
	$(FLOW_RUN) ashlar_ipt gds_srams klayout -zz -rd gds=$@ -rd patterns="fakeram*" -rd outline_layer=235/0 \
	  -r $(TOP_FLOW)/sram_outlines.py || { rm -f $@; exit 1; }
ipt-gds: $(TOP_BUILD)/final.gds

# Constraints and timing of each mode on the final wires
$(TOP_BUILD)/handoff.sha: $(TOP_BUILD)/final.sha $(foreach mode,func shift,constraints/ashlar_ipt_$(mode).sdc) FORCE
	$(call flow_stamp)
$(TOP_VIEW_DIR)/ashlar_ipt_%.sdc: $(TOP_BUILD)/handoff.sha | $(TOP_BUILD)/final.odb
	FINISH_STEP=mode FINISH_MODE=$* \
	  $(call TOP_STAGE,mode_$*,flow/scripts/finish.tcl,constraints/ashlar_ipt_$*.sdc)
ipt-sdc: $(foreach mode,func shift,$(TOP_VIEW_DIR)/ashlar_ipt_$(mode).sdc)

# Timing views on the final wires, each corner in a session of its own
# With several corners loaded, write_timing_model gives the fast view the slow corner's delays.
$(TOP_BUILD)/liberty.sha: $(TOP_BUILD)/final.sha flow/scripts/views_top.tcl flow/scripts/views_port.tcl $(TOP_SDC) constraints/ashlar_ipt_func.sdc FORCE
	$(call flow_stamp)
$(TOP_VIEW_DIR)/ashlar_ipt_%.lib: $(TOP_BUILD)/liberty.sha | $(TOP_BUILD)/final.odb
	CORNERS=$* $(call TOP_STAGE,liberty_$*,flow/scripts/views_top.tcl,$(TOP_SDC))
ipt-liberty: $(foreach corner,$(PORT_CORNERS),$(TOP_VIEW_DIR)/ashlar_ipt_$(corner).lib)

# Scan chain map of the 40 chains, traced on the final databases of both levels
TOP_SCAN_MAP := $(TOP_VIEW_DIR)/ashlar_ipt_scan_chains.txt
$(TOP_BUILD)/scan_map.sha: $(TOP_BUILD)/final.sha $(PORT_BUILD)/final.sha scripts/scan_chain_map.tcl FORCE
	$(call flow_stamp)
$(TOP_SCAN_MAP): $(TOP_BUILD)/scan_map.sha | $(TOP_BUILD)/final.odb $(PORT_BUILD)/final.odb
	TOP_DB=$(TOP_BUILD)/final.odb PORT_DB=$(PORT_BUILD)/final.odb \
	  TOP_STITCH=$(TOP_BUILD)/logs/place.log PORT_STITCH=$(PORT_BUILD)/logs/place.log MAP=$@ \
	  $(FLOW_RUN) ashlar_ipt scan_map openroad -no_init -no_splash -threads 1 -exit scripts/scan_chain_map.tcl \
	  || { rm -f $@; exit 1; }
ipt-scan-map: $(TOP_SCAN_MAP)

# Supply feed points of sign-off, held to the power grid
# signoff/ashlar_ipt.sources.toml is generated from the grid and committed, since sign-off
# reads it from the configuration. This stops when the grid has changed and the file is stale.
$(TOP_BUILD)/sources.toml: $(TOP_BUILD)/pdn.sha scripts/power_sources.py signoff/ashlar_ipt.sources.toml \
  | $(TOP_BUILD)/pdn.odb
	openroad -no_init -python -exit scripts/power_sources.py $(TOP_BUILD)/pdn.odb $@.new
	cmp -s $@.new signoff/ashlar_ipt.sources.toml || { \
	  echo "sources: signoff/ashlar_ipt.sources.toml does not match the grid of $(TOP_BUILD)/pdn.odb"; \
	  diff $@.new signoff/ashlar_ipt.sources.toml | head; exit 1; }
	mv $@.new $@
ipt-sources: $(TOP_BUILD)/sources.toml

ipt-handoff: ipt-gds ipt-sdc ipt-liberty ipt-scan-map ipt-finish ipt-sources
