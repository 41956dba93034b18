TOP_BUILD := $(BUILD)/top
TOP_FLOW := $(ROOT)/flow/top
FLOW_COMMON ?= $(ROOT)/flow/common
STAMP ?= $(FLOW_COMMON)/stamp.sh

# the partition is a black box here: its RTL gives the ports and its views give the rest
TOP_RTL := $(ROOT)/rtl/tle_pkg.sv $(sort $(wildcard $(ROOT)/rtl/tle_top*.sv)) $(ROOT)/rtl/tle_part.sv \
  $(ROOT)/rtl/tle_regfile_64x64.sv $(ROOT)/rtl/tle_clock_gate.sv $(ROOT)/rtl/tle_key_compare.sv $(ROOT)/rtl/tle_sync.sv \
  $(ROOT)/rtl/tle_reset_sync.sv
TOP_SDC := $(ROOT)/constraints/tle_top.sdc
PART_LEF ?= $(BUILD)/part/tle_part.lef
PART_LIB ?= $(BUILD)/part/tle_part_ss.lib
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SOURCES := $(TOP_FLOW)/power_sources.toml
TOP_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl

PART_BUDGETS ?= $(ROOT)/constraints/tle_part.sdc
TOP_ENV := $(LAYOUT_GRADE) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_SDC=$(PART_BUDGETS)
TOP_COMMON := $(FLOW_COMMON)/kit.tcl $(TOP_FLOW)/procs.tcl $(ROOT)/tools/pnr_hooks.tcl

.PHONY: top-synth top-floorplan top-grid top-place top-sources top-cts top-route top-eco top-final top-gds FORCE

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-grid: $(TOP_BUILD)/grid.odb
top-place: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.png
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.png
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/logs:
	mkdir -p $@

# A stage reruns when the stamp of its inputs' contents changes, and a stage
# that fails leaves none of its outputs behind.
define top_stage
	$(TOP_ENV) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $(3); tail -n 20 $(TOP_BUILD)/logs/$(1).log; echo "$(1) failed, see $(TOP_BUILD)/logs/$(1).log"; exit 1; }
endef

$(TOP_BUILD)/synth.stamp: FORCE | $(TOP_BUILD)/logs
	@$(STAMP) $@ "$(SYNTH) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(SYNTH_SCRIPT) $(FLOW_COMMON)/kit.tcl $(TOP_RTL) $(TOP_SDC) \
	  $(wildcard $(PART_LIB))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call top_stage,synth,SYNTH_TOP=tle_top SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=tle_part \
	  SYNTH_LIBERTY="$(wildcard $(PART_LIB))" SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ $(SYNTH),$@)

$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) FORCE | $(TOP_BUILD)/logs
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(PART_LEF) \
	  $(wildcard $(PART_LIB)) $<

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_stage,floorplan,$(PNR) $(TOP_FLOW)/floorplan.tcl,$@ $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.rpt)

$(TOP_BUILD)/grid.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/grid.tcl $(TOP_COMMON) $<

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.stamp
	$(call top_stage,grid,$(PNR) $(TOP_FLOW)/grid.tcl,$@ $(TOP_BUILD)/grid.def)

# The constraints leave scan_en and test_mode free here, so that repair also
# sees the shift paths.
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/grid.odb FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(FLOW_COMMON)/scan.tcl \
	  $(FLOW_COMMON)/spares.tcl $(TOP_SDC) $(wildcard $(PART_LIB)) $<

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(call top_stage,place,SDC_CASE_ANALYSIS=0 $(PNR) $(TOP_FLOW)/place.tcl,$@ $(TOP_BUILD)/placed.def $(TOP_BUILD)/place_timing.rpt $(TOP_BUILD)/place_area.rpt)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/picture.tcl
	$(call top_stage,picture,PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_PNG=$@ $(TOP_PICTURE),$@)

# From the clock tree on, every stage times the partition at each corner
# and both modes.
PART_VIEWS := $(foreach corner,ss tt ff,$(BUILD)/part/tle_part_$(corner).lib)
PART_GDS ?= $(BUILD)/part/final.gds
TOP_CORNERS_ENV := PART_LIB_SS=$(BUILD)/part/tle_part_ss.lib PART_LIB_TT=$(BUILD)/part/tle_part_tt.lib \
  PART_LIB_FF=$(BUILD)/part/tle_part_ff.lib
TOP_CLOSE := $(TOP_COMMON) $(TOP_FLOW)/timing.tcl $(FLOW_COMMON)/budgets.tcl $(TOP_SDC) $(PART_BUDGETS) $(PART_VIEWS)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/placed.odb FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/cts.tcl $(TOP_CLOSE) $(FLOW_COMMON)/scan.tcl $<

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_stage,cts,$(TOP_CORNERS_ENV) $(PNR) $(TOP_FLOW)/cts.tcl,$@ $(TOP_BUILD)/cts.def $(TOP_BUILD)/cts_clock.rpt $(TOP_BUILD)/cts_timing.rpt)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.odb FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/route.tcl $(TOP_CLOSE) $<

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.stamp
	$(call top_stage,route,$(TOP_CORNERS_ENV) $(PNR) $(TOP_FLOW)/route.tcl,$@ $(TOP_BUILD)/routed.def)

# The timing ECO on the routed database closes what the route stage's
# estimates left, on its own extraction. It counts the partition's registers
# in its netlist, for the mean clock arrival over both levels.
PART_NETLIST ?= $(BUILD)/part/final.v

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/routed.odb FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/eco.tcl $(TOP_CLOSE) $(PART_NETLIST) $<

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_stage,eco,$(TOP_CORNERS_ENV) PART_NETLIST=$(PART_NETLIST) $(PNR) $(TOP_FLOW)/eco.tcl,$@ $(TOP_BUILD)/eco.def)

# The final stage also writes the netlist and the extracted parasitics.
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/eco.odb $(TOP_SOURCES) FORCE
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(TOP_FLOW)/finish.tcl $(TOP_CLOSE) $(FLOW_COMMON)/spares.tcl $(TOP_SOURCES) $<

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call top_stage,final,$(TOP_CORNERS_ENV) $(PNR) $(TOP_FLOW)/finish.tcl,$@ $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/tle_top.spef)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/tle_top.spef: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	$(call top_stage,final_picture,PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ $(TOP_PICTURE),$@)

# the partition's layout goes into the top's GDS
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_FLOW)/stream.py $(PART_LEF) $(PART_GDS)
	$(call top_stage,gds,$(PYTHON_EXE) $(TOP_FLOW)/stream.py $(TOP_BUILD)/final.def $(PART_LEF) $(PART_GDS) $@,$@)

# Feed points for the sign-off power analysis, kept in the repository with
# their generator. They are written again whenever the grid is, so that
# they always match the layout's bump pins.
top-sources: $(TOP_SOURCES)

$(TOP_SOURCES): $(TOP_BUILD)/grid.odb $(TOP_FLOW)/bumps.tcl
	$(call top_stage,bumps,SOURCES=$@ $(PNR) $(TOP_FLOW)/bumps.tcl,)

FORCE:
