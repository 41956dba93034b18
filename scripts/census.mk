CENSUS_DB ?= $(BUILD)/top/final.odb
CENSUS_SPEF ?= $(BUILD)/top/tle_top.spef
CENSUS_PART ?= $(BUILD)/part
CENSUS_SDC ?= $(TOP_SDC)
CENSUS_OUT ?= $(BUILD)/top/cell_census.rst
CENSUS_FAULTS ?= $(BUILD)/census_faults
CENSUS_SCRIPT := $(ROOT)/scripts/cell_census.tcl

.PHONY: cell-census cell-census-fail

census_run = CENSUS_DB=$(1) CENSUS_SPEF=$(2) CENSUS_OUT=$(3) CENSUS_SDC=$(CENSUS_SDC) \
  PART_LIB_TT=$(CENSUS_PART)/tle_part_tt.lib PART_LIB_FF=$(CENSUS_PART)/tle_part_ff.lib \
  $(CHECK_PNR) $(CENSUS_SCRIPT)

# The layouts are read as they stand and are never prerequisites here, so
# that the census does not start a layout run. The script stops on a
# missing file.
cell-census:
	mkdir -p $(dir $(CENSUS_OUT))
	$(call census_run,$(CENSUS_DB),$(CENSUS_SPEF),$(CENSUS_OUT)) > $(BUILD)/cell_census.log 2>&1 \
	  || { tail -n 5 $(BUILD)/cell_census.log; echo "cell census failed, see $(BUILD)/cell_census.log"; exit 1; }
	@tail -n 1 $(BUILD)/cell_census.log

# seen to fail: a copy of the database without its parasitics, and one with
# a logic cell renamed out of every class
cell-census-fail:
	rm -rf $(CENSUS_FAULTS)
	mkdir -p $(CENSUS_FAULTS)
	cp $(CENSUS_DB) $(CENSUS_FAULTS)/final.odb
	$(EXPECT_FAILURE) 'missing file $(CENSUS_FAULTS)/tle_top.spef' env $(call census_run,$(CENSUS_FAULTS)/final.odb,$(CENSUS_FAULTS)/tle_top.spef,$(CENSUS_FAULTS)/census.rst)
	printf '%s\n' 'read_db $(CENSUS_FAULTS)/final.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^_\d+_$$} [$$inst getName]]} { $$inst rename stray_cell; break } }' \
	  'write_db $(CENSUS_FAULTS)/renamed.odb' > $(CENSUS_FAULTS)/rename.tcl
	$(CHECK_PNR) $(CENSUS_FAULTS)/rename.tcl > $(CENSUS_FAULTS)/rename.log 2>&1
	$(EXPECT_FAILURE) 'fits no class' env $(call census_run,$(CENSUS_FAULTS)/renamed.odb,$(CENSUS_SPEF),$(CENSUS_FAULTS)/census.rst)
	rm -f $(CENSUS_FAULTS)/final.odb $(CENSUS_FAULTS)/renamed.odb

# Nets without loads by cause, with the stage that left each (run record
# C16). The stage databases are read as they stand.
LOADLESS_OUT ?= $(BUILD)/top/loadless_nets.txt
LOADLESS_STAGES ?= $(addprefix $(BUILD)/top/,floorplan.odb placed.odb cts.odb routed.odb eco.odb)

.PHONY: loadless-nets

loadless-nets:
	mkdir -p $(dir $(LOADLESS_OUT))
	LOADLESS_DB=$(CENSUS_DB) LOADLESS_STAGES="$(LOADLESS_STAGES)" LOADLESS_SPEF=$(CENSUS_SPEF) \
	  LOADLESS_SDC=$(CENSUS_SDC) PART_LIB_TT=$(CENSUS_PART)/tle_part_tt.lib LOADLESS_OUT=$(LOADLESS_OUT) \
	  $(CHECK_PNR) $(ROOT)/scripts/loadless_nets.tcl > $(BUILD)/loadless_nets.log 2>&1 \
	  || { tail -n 5 $(BUILD)/loadless_nets.log; echo "loadless net survey failed, see $(BUILD)/loadless_nets.log"; exit 1; }
	@tail -n 1 $(BUILD)/loadless_nets.log

# Hold cells by the pin that each pads and the start of its worst hold path
# at FF, with the stage that added them. The stage databases are read as
# they stand.
HOLD_BUILD ?= $(BUILD)/top
HOLD_PART ?= $(BUILD)/part
HOLD_OUT ?= $(HOLD_BUILD)/hold_cells.tsv
HOLD_CHAINS ?= $(HOLD_BUILD)/hold_chains.tsv

hold_run = $(LAYOUT_GRADE) HOLD_DB=$(1) HOLD_SPEF=$(HOLD_BUILD)/tle_top.spef HOLD_SDC=$(TOP_SDC) \
  PART_LIB_FF=$(HOLD_PART)/tle_part_ff.lib HOLD_OUT=$(2) HOLD_CHAINS=$(3) \
  HOLD_STAGES="cts=$(HOLD_BUILD)/cts.def route=$(HOLD_BUILD)/routed.def eco=$(HOLD_BUILD)/eco.def" \
  $(CHECK_PNR) $(ROOT)/scripts/hold_cells.tcl

.PHONY: hold-cells hold-cells-fail

hold-cells:
	$(call hold_run,$(HOLD_BUILD)/final.odb,$(HOLD_OUT),$(HOLD_CHAINS)) > $(BUILD)/hold_cells.log 2>&1 \
	  || { tail -n 5 $(BUILD)/hold_cells.log; echo "hold cell survey failed, see $(BUILD)/hold_cells.log"; exit 1; }
	@tail -n 1 $(BUILD)/hold_cells.log

# seen to fail: the placed database, which holds no hold cells yet
hold-cells-fail:
	mkdir -p $(BUILD)/hold_faults
	$(EXPECT_FAILURE) 'no hold cells in $(HOLD_BUILD)/placed.odb' env $(call hold_run,$(HOLD_BUILD)/placed.odb,$(BUILD)/hold_faults/groups.tsv,$(BUILD)/hold_faults/chains.tsv)

# Clock gates of each level's final netlist, and the share of register and
# memory clock pins behind one.
.PHONY: gated-share gated-share-fail

gated-share:
	python3 $(ROOT)/scripts/gated_share.py --level partition $(BUILD)/part/final.v
	python3 $(ROOT)/scripts/gated_share.py --level top $(BUILD)/top/final.v

# seen to fail: the partition's netlist without its clock gates
gated-share-fail:
	mkdir -p $(BUILD)/gated_faults
	sed '/^ *ICG/,/;/d' $(BUILD)/part/final.v > $(BUILD)/gated_faults/no_gates.v
	$(EXPECT_FAILURE) 'no clock gate or no clock pin' python3 $(ROOT)/scripts/gated_share.py --level partition \
	  $(BUILD)/gated_faults/no_gates.v
