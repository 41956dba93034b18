PART_BUILD := $(BUILD)/part
PART_FLOW := $(ROOT)/flow/part
FLOW_COMMON := $(ROOT)/flow/common
STAMP := $(FLOW_COMMON)/stamp.sh
LAYOUT_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_COMMON)/picture.tcl

# the package first, then every module that the partition can use
PART_RTL := $(ROOT)/rtl/tle_pkg.sv \
  $(filter-out $(ROOT)/rtl/tle_pkg.sv $(wildcard $(ROOT)/rtl/tle_top*.sv),$(sort $(wildcard $(ROOT)/rtl/*.sv)))
PART_SDC := $(ROOT)/constraints/tle_part.sdc

PART_ENV := RESULTS_DIR=$(PART_BUILD) REPORTS_DIR=$(PART_BUILD)/reports SDC_FILE="$(PART_SDC)"

# stage commands, which enter the stamps too
PART_SYNTH_RUN := SYNTH_TOP=tle_part SYNTH_RTL="$(PART_RTL)" SYNTH_SDC="$(PART_SDC)" \
  SYNTH_NETLIST=$(PART_BUILD)/synth.v $(SYNTH)
PART_FLOORPLAN_RUN := $(PNR) $(PART_FLOW)/floorplan.tcl
PART_GRID_RUN := $(PNR) $(PART_FLOW)/grid.tcl
PART_ABSTRACT_RUN := ABSTRACT_FROM=grid $(PNR) $(PART_FLOW)/abstract.tcl
# The constraints leave scan_en and test_mode free here, so that repair also
# sees the shift paths.
PART_PLACE_RUN := SDC_CASE_ANALYSIS=0 $(PNR) $(PART_FLOW)/place.tcl
# The views leave out the port drivers, whose delay would enter every arc.
PART_VIEWS_RUN := VIEW_FROM=placed SDC_PORT_DRIVERS=0 $(PNR) $(PART_FLOW)/views.tcl

.PHONY: part-synth part-floorplan part-place part-abstract part-views FORCE

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/grid.odb $(PART_BUILD)/tle_part.lef
part-place: $(PART_BUILD)/placed.odb $(PART_BUILD)/placed.png
part-abstract: $(PART_BUILD)/tle_part.lef
part-views: $(PART_BUILD)/tle_part_ss.lib $(PART_BUILD)/tle_part_ff.lib

$(PART_BUILD)/logs $(PART_BUILD)/reports:
	mkdir -p $@

# Each stage has a stamp of its command and its inputs' contents, which is
# rewritten only when they change, so a stage reruns on a change and not on
# a new date. A stage that fails leaves no outputs behind.
define part_stage
	cd $(PART_BUILD) && $(PART_ENV) $(2) > logs/$(1).log 2>&1 \
	  || { rm -f $(3); tail -n 20 logs/$(1).log; echo "$(1) failed, see $(PART_BUILD)/logs/$(1).log"; exit 1; }
endef

$(PART_BUILD)/synth.stamp: FORCE | $(PART_BUILD)/logs $(PART_BUILD)/reports
	@$(STAMP) $@ '$(PART_SYNTH_RUN) $(TOOL_VERSIONS)' $(SYNTH_SCRIPT) $(FLOW_COMMON)/kit.tcl $(PART_RTL) $(PART_SDC)

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	$(call part_stage,synth,$(PART_SYNTH_RUN),$@)

$(PART_BUILD)/floorplan.stamp: $(PART_BUILD)/synth.v FORCE
	@$(STAMP) $@ '$(PART_FLOORPLAN_RUN) $(TOOL_VERSIONS)' $(PART_FLOW)/floorplan.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.stamp
	$(call part_stage,floorplan,$(PART_FLOORPLAN_RUN),$@ $(PART_BUILD)/floorplan.def)

$(PART_BUILD)/grid.stamp: $(PART_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ '$(PART_GRID_RUN) $(TOOL_VERSIONS)' $(PART_FLOW)/grid.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/grid.odb: $(PART_BUILD)/grid.stamp
	$(call part_stage,grid,$(PART_GRID_RUN),$@ $(PART_BUILD)/grid.def)

$(PART_BUILD)/abstract.stamp: $(PART_BUILD)/grid.odb FORCE
	@$(STAMP) $@ '$(PART_ABSTRACT_RUN) $(TOOL_VERSIONS)' $(PART_FLOW)/abstract.tcl $(FLOW_COMMON)/kit.tcl $<

$(PART_BUILD)/tle_part.lef: $(PART_BUILD)/abstract.stamp
	$(call part_stage,abstract,$(PART_ABSTRACT_RUN),$@)

$(PART_BUILD)/place.stamp: $(PART_BUILD)/grid.odb FORCE
	@$(STAMP) $@ '$(PART_PLACE_RUN) $(TOOL_VERSIONS)' $(PART_FLOW)/place.tcl $(FLOW_COMMON)/kit.tcl \
	  $(FLOW_COMMON)/scan.tcl $(PART_SDC) $<

$(PART_BUILD)/placed.odb: $(PART_BUILD)/place.stamp
	$(call part_stage,place,$(PART_PLACE_RUN),$@ $(PART_BUILD)/placed.def)

$(PART_BUILD)/placed.png: $(PART_BUILD)/placed.odb
	$(call part_stage,placed_picture,PICTURE_DEF=$(PART_BUILD)/placed.def PICTURE_PNG=$@ $(LAYOUT_PICTURE),$@)

# Timing views of the placed block, with ideal clocks, for the top's early
# runs; one corner a session.
$(PART_BUILD)/views.stamp: $(PART_BUILD)/placed.odb FORCE
	@$(STAMP) $@ '$(PART_VIEWS_RUN) $(TOOL_VERSIONS)' $(PART_FLOW)/views.tcl $(FLOW_COMMON)/kit.tcl $(PART_SDC) $<

$(PART_BUILD)/tle_part_%.lib: $(PART_BUILD)/views.stamp
	$(call part_stage,views_$*,VIEW_CORNER=$* $(PART_VIEWS_RUN),$@)

FORCE:
