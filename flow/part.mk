PART_BUILD := $(BUILD)/part
PART_FLOW := $(ROOT)/flow/part
FLOW_COMMON := $(ROOT)/flow/common
STAMP := $(FLOW_COMMON)/stamp.sh
LAYOUT_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_COMMON)/picture.tcl

# the package first, then every module that the partition can use
PART_RTL := $(ROOT)/rtl/tle_pkg.sv \
  $(filter-out $(ROOT)/rtl/tle_pkg.sv $(wildcard $(ROOT)/rtl/tle_top*.sv),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
PART_SDC := $(ROOT)/constraints/tle_part.sdc

# Both levels are laid out once, at the 1.2 GHz grade's clock, and that
# layout is signed off at the specification's 1.06 GHz as well.
LAYOUT_GRADE ?= SDC_CLK_PERIOD=833
PART_ENV := RESULTS_DIR=$(PART_BUILD) REPORTS_DIR=$(PART_BUILD)/reports SDC_FILE="$(PART_SDC)" $(LAYOUT_GRADE)

# stage commands, which enter the stamps too
PART_SYNTH_RUN := SYNTH_TOP=tle_part SYNTH_RTL="$(PART_RTL)" SYNTH_SDC="$(PART_SDC)" \
  SYNTH_NETLIST=$(PART_BUILD)/synth.v $(SYNTH)
PART_FLOORPLAN_RUN := $(PNR) $(PART_FLOW)/floorplan.tcl
PART_GRID_RUN := $(PNR) $(PART_FLOW)/grid.tcl
# The early abstract and views, from the grid and the placement, let the top
# start before the block is routed. The hand-off views come from the final
# layout and carry the plain names.
PART_EARLY := $(PART_BUILD)/early
PART_EARLY_ABSTRACT_RUN := ABSTRACT_FROM=grid ABSTRACT_DIR=$(PART_EARLY) $(PNR) $(PART_FLOW)/abstract.tcl
PART_ABSTRACT_RUN := ABSTRACT_FROM=final ABSTRACT_DIR=$(PART_BUILD) $(PNR) $(PART_FLOW)/abstract.tcl
# The constraints leave scan_en and test_mode free in the layout stages, so
# that hold repair also sees the shift paths. The stages hold both at 0 for
# setup repair and setup reports, as func is signed off.
PART_PLACE_RUN := SDC_CASE_ANALYSIS=0 $(PNR) $(PART_FLOW)/place.tcl
PART_CTS_RUN := SDC_CASE_ANALYSIS=0 $(PNR) $(PART_FLOW)/cts.tcl
PART_ROUTE_RUN := SDC_CASE_ANALYSIS=0 $(PNR) $(PART_FLOW)/route.tcl
PART_FINAL_RUN := SDC_CASE_ANALYSIS=0 $(PNR) $(PART_FLOW)/final.tcl
# the GDS merge runs in KLayout's Python module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PART_GDS_RUN := $(LAYOUT_PYTHON) $(PART_FLOW)/stream.py final.def final.gds tle_part
# The views leave out the port drivers, whose delay would enter every arc.
PART_EARLY_VIEWS_RUN := VIEW_FROM=placed VIEW_DIR=$(PART_EARLY) SDC_PORT_DRIVERS=0 $(PNR) $(PART_FLOW)/views.tcl
PART_VIEWS_RUN := VIEW_FROM=final VIEW_SPEF=$(PART_BUILD)/tle_part.spef VIEW_DIR=$(PART_BUILD) SDC_PORT_DRIVERS=0 \
  $(PNR) $(PART_FLOW)/views.tcl
PART_CORNERS := ss tt ff

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-gds part-abstract part-views \
  part-early-views FORCE

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/grid.odb $(PART_EARLY)/tle_part.lef
part-place: $(PART_BUILD)/placed.odb $(PART_BUILD)/placed.png
part-early-views: $(PART_EARLY)/tle_part_ss.lib $(PART_EARLY)/tle_part_ff.lib
part-cts: $(PART_BUILD)/cts.odb
part-route: $(PART_BUILD)/routed.odb
part-final: $(PART_BUILD)/final.odb $(PART_BUILD)/final.png
part-gds: $(PART_BUILD)/final.gds
part-abstract: $(PART_BUILD)/tle_part.lef
part-views: $(PART_BUILD)/tle_part.lef $(foreach corner,$(PART_CORNERS),$(PART_BUILD)/tle_part_$(corner).lib)

$(PART_BUILD)/logs $(PART_BUILD)/reports $(PART_EARLY):
	mkdir -p $@

# Each stage has a stamp of its command and its inputs' contents, which is
# rewritten only when they change, so a stage reruns on a change and not on
# a new date. A stage that fails leaves no outputs behind.
define part_stage
	cd $(PART_BUILD) && $(PART_ENV) $(2) > logs/$(1).log 2>&1 \
	  || { rm -f $(3); tail -n 20 logs/$(1).log; echo "$(1) failed, see $(PART_BUILD)/logs/$(1).log"; exit 1; }
endef

$(PART_BUILD)/synth.stamp: FORCE | $(PART_BUILD)/logs $(PART_BUILD)/reports
	@$(STAMP) $@ '$(PART_SYNTH_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(SYNTH_SCRIPT) $(FLOW_COMMON)/kit.tcl $(PART_RTL) $(PART_SDC)

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	$(call part_stage,synth,$(PART_SYNTH_RUN),$@)

$(PART_BUILD)/floorplan.stamp: $(PART_BUILD)/synth.v FORCE
	@$(STAMP) $@ '$(PART_FLOORPLAN_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/floorplan.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.stamp
	$(call part_stage,floorplan,$(PART_FLOORPLAN_RUN),$@ $(PART_BUILD)/floorplan.def)

$(PART_BUILD)/grid.stamp: $(PART_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ '$(PART_GRID_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/grid.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/grid.odb: $(PART_BUILD)/grid.stamp
	$(call part_stage,grid,$(PART_GRID_RUN),$@ $(PART_BUILD)/grid.def)

$(PART_EARLY)/abstract.stamp: $(PART_BUILD)/grid.odb FORCE | $(PART_EARLY)
	@$(STAMP) $@ '$(PART_EARLY_ABSTRACT_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/abstract.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_EARLY)/tle_part.lef: $(PART_EARLY)/abstract.stamp
	$(call part_stage,early_abstract,$(PART_EARLY_ABSTRACT_RUN),$@)

$(PART_BUILD)/place.stamp: $(PART_BUILD)/grid.odb FORCE
	@$(STAMP) $@ '$(PART_PLACE_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/place.tcl $(FLOW_COMMON)/kit.tcl \
	  $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/spares.tcl $(PART_SDC) $<

$(PART_BUILD)/placed.odb: $(PART_BUILD)/place.stamp
	$(call part_stage,place,$(PART_PLACE_RUN),$@ $(PART_BUILD)/placed.def)

$(PART_BUILD)/placed.png: $(PART_BUILD)/placed.odb
	$(call part_stage,placed_picture,PICTURE_DEF=$(PART_BUILD)/placed.def PICTURE_PNG=$@ $(LAYOUT_PICTURE),$@)

# Timing views of the placed block, with ideal clocks, for the top's early
# runs; one corner a session.
$(PART_EARLY)/views.stamp: $(PART_BUILD)/placed.odb FORCE | $(PART_EARLY)
	@$(STAMP) $@ '$(PART_EARLY_VIEWS_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/views.tcl $(PART_FLOW)/reset_checks.tcl \
	  $(FLOW_COMMON)/kit.tcl $(PART_SDC) $<

$(PART_EARLY)/tle_part_%.lib: $(PART_EARLY)/views.stamp
	$(call part_stage,early_views_$*,VIEW_CORNER=$* $(PART_EARLY_VIEWS_RUN),$@)

$(PART_BUILD)/cts.stamp: $(PART_BUILD)/placed.odb FORCE
	@$(STAMP) $@ '$(PART_CTS_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/cts.tcl $(FLOW_COMMON)/kit.tcl \
	  $(FLOW_COMMON)/scan.tcl $(PART_SDC) $<

$(PART_BUILD)/cts.odb: $(PART_BUILD)/cts.stamp
	$(call part_stage,cts,$(PART_CTS_RUN),$@ $(PART_BUILD)/cts.def)

$(PART_BUILD)/route.stamp: $(PART_BUILD)/cts.odb FORCE
	@$(STAMP) $@ '$(PART_ROUTE_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/route.tcl $(FLOW_COMMON)/kit.tcl $(PART_SDC) $<

$(PART_BUILD)/routed.odb: $(PART_BUILD)/route.stamp
	$(call part_stage,route,$(PART_ROUTE_RUN),$@ $(PART_BUILD)/routed.def)

# The final stage also writes the netlist and the extracted parasitics.
$(PART_BUILD)/final.stamp: $(PART_BUILD)/routed.odb FORCE
	@$(STAMP) $@ '$(PART_FINAL_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/final.tcl $(FLOW_COMMON)/kit.tcl $(FLOW_COMMON)/spares.tcl $(PART_SDC) $<

$(PART_BUILD)/final.odb: $(PART_BUILD)/final.stamp
	$(call part_stage,final,$(PART_FINAL_RUN),$@ $(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/tle_part.spef)

$(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/tle_part.spef: $(PART_BUILD)/final.odb

$(PART_BUILD)/final.png: $(PART_BUILD)/final.odb
	$(call part_stage,final_picture,PICTURE_DEF=$(PART_BUILD)/final.def PICTURE_PNG=$@ $(LAYOUT_PICTURE),$@)

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb $(PART_FLOW)/stream.py
	$(call part_stage,gds,$(PART_GDS_RUN),$@)

# hand-off views of the final layout
$(PART_BUILD)/abstract.stamp: $(PART_BUILD)/final.odb FORCE
	@$(STAMP) $@ '$(PART_ABSTRACT_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/abstract.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/tle_part.lef: $(PART_BUILD)/abstract.stamp
	$(call part_stage,abstract,$(PART_ABSTRACT_RUN),$@)

$(PART_BUILD)/views.stamp: $(PART_BUILD)/final.odb $(PART_BUILD)/tle_part.spef FORCE
	@$(STAMP) $@ '$(PART_VIEWS_RUN) $(TOOL_VERSIONS) $(LAYOUT_GRADE)' $(PART_FLOW)/views.tcl $(PART_FLOW)/reset_checks.tcl \
	  $(FLOW_COMMON)/kit.tcl $(PART_SDC) $(PART_BUILD)/final.odb $(PART_BUILD)/tle_part.spef

$(PART_BUILD)/tle_part_%.lib: $(PART_BUILD)/views.stamp
	$(call part_stage,views_$*,VIEW_CORNER=$* $(PART_VIEWS_RUN),$@)

FORCE:
