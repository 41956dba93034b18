# Metal-only changes of the final top
# A change NAME is a script flow/eco/NAME.tcl on the final top database,
# built from procs.tcl, and an optional patch eco/NAME.patch of the RTL and
# bench that is applied to a copy, so that the frozen design's sources and
# scripts stay as they are. make ECO=NAME eco-gds builds it.
ECO ?=
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_FLOW := $(ROOT)/flow/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SCRIPT := $(ECO_FLOW)/$(ECO).tcl
ECO_PATCHES := $(wildcard $(ROOT)/eco/$(ECO).patch)
ECO_RTL := $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_ENV := $(TOP_ENV) $(TOP_CORNERS_ENV) ECO_BUILD=$(ECO_BUILD) PART_GDS=$(PART_GDS)

.PHONY: eco-named eco-sources eco-bench eco-bench-sim eco-synth eco-final eco-gds eco-changes eco-picture

eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/synth.v
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds
eco-changes: $(ECO_BUILD)/changes.rpt
eco-picture: $(ECO_BUILD)/final.png

eco-named:
	@[ -n "$(ECO)" ] && [ -f $(ECO_SCRIPT) ] || { echo "name a change with ECO=NAME, whose script is flow/eco/NAME.tcl"; exit 1; }

$(ECO_BUILD)/logs: | eco-named
	mkdir -p $@

define eco_stage
	$(ECO_ENV) $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $(3); tail -n 20 $(ECO_BUILD)/logs/$(1).log; echo "$(1) failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; }
endef

# the change's sources, a copy of the tree with its patch applied
$(ECO_BUILD)/src.stamp: FORCE | $(ECO_BUILD)/logs
	@$(STAMP) $@ "sources" $(ECO_PATCHES) $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/tb/*.sv) $(ROOT)/tb/bench.mk \
	  $(wildcard $(ROOT)/models/*.sv) $(wildcard $(ROOT)/tests/cases/*)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/models $(ECO_SRC)/
	cp -r $(ROOT)/tests/cases $(ECO_SRC)/tests/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -p1 --quiet --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the change's bench on its RTL, in the copy
eco-bench eco-bench-sim: eco-%: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(MAKE) --no-print-directory -f tb/bench.mk $* BUILD=$(ECO_BUILD) SIM_RUN="$(SIM_RUN)"

# the changed RTL synthesised again, which equivalence compares against
$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/applied FORCE | $(ECO_BUILD)/logs
	@$(STAMP) $@ "$(SYNTH) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(SYNTH_SCRIPT) $(FLOW_COMMON)/kit.tcl $(ECO_RTL) $(TOP_SDC) \
	  $(wildcard $(PART_LIB))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(call eco_stage,synth,SYNTH_TOP=tle_top SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOX=tle_part \
	  SYNTH_LIBERTY="$(wildcard $(PART_LIB))" SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ $(SYNTH),$@)

# the change on the final top's spare cells
$(ECO_BUILD)/final.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/tle_top.spef FORCE | $(ECO_BUILD)/logs
	@$(STAMP) $@ "$(PNR) $(TOOL_VERSIONS) $(LAYOUT_GRADE)" $(ECO_SCRIPT) $(ECO_FLOW)/procs.tcl $(TOP_CLOSE) \
	  $(FLOW_COMMON)/spares.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/tle_top.spef

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call eco_stage,eco,$(PNR) $(ECO_SCRIPT),$@ $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/tle_top.spef)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/tle_top.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(TOP_FLOW)/stream.py $(PART_LEF) $(PART_GDS)
	$(call eco_stage,gds,$(PYTHON_EXE) $(TOP_FLOW)/stream.py $(ECO_BUILD)/final.def $(PART_LEF) $(PART_GDS) $@,$@)

# wires and cells that the change added or rewired, against the start
$(ECO_BUILD)/changes.rpt: $(ECO_BUILD)/final.def $(TOP_BUILD)/final.def $(ECO_FLOW)/compare_def.py
	$(call eco_stage,compare,python3 $(ECO_FLOW)/compare_def.py $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def $@,$@)

# the top with the change's cells and nets marked
$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def $(FLOW_COMMON)/picture_plain.tcl
	$(call eco_stage,picture,PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_LEFS=$(PART_LEF) PICTURE_PNG=$@ \
	  PICTURE_MARK=$(ECO_BUILD)/marks.txt PICTURE_WIDTH=1600 PICTURE_NAMES=0 PICTURE_AREA="$(SPARES_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_COMMON)/picture_plain.tcl,$@)
