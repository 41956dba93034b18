VIEWS := $(BUILD)/views
VIEWS_FLOW := $(ROOT)/flow/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LOGS := $(VIEWS)/logs
PART_HANDOFF := $(VIEWS)/tle_part
TOP_HANDOFF := $(VIEWS)/tle_top
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
# func clock periods in ps: the specification's 1.06 GHz, and the 1.2 GHz
# grade, whose own files end in _1200
VIEW_SPEC_PERIOD := 943
VIEW_GRADE_PERIOD := 833

# The views are made from the signed-off layouts as they stand. Those files
# enter each view's content stamp and are never prerequisites here, so that
# this target does not start a layout run.
PART_FINAL := $(BUILD)/part/final
TOP_FINAL := $(BUILD)/top/final
TOP_FINAL_SPEF := $(BUILD)/top/tle_top.spef
PART_VIEW_LIBS := PART_LIB_SS=$(BUILD)/part/tle_part_ss.lib PART_LIB_TT=$(BUILD)/part/tle_part_tt.lib \
  PART_LIB_FF=$(BUILD)/part/tle_part_ff.lib

PART_HANDOFF_FILES := $(addprefix $(PART_HANDOFF)/,tle_part.lef tle_part.v tle_part.spef tle_part.gds README.rst \
  $(foreach corner,$(VIEW_CORNERS),tle_part_$(corner).lib) $(foreach mode,$(VIEW_MODES),tle_part_$(mode).sdc) \
  tle_part_func_1200.sdc)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/,tle_top.lef tle_top.v tle_top.spef tle_top.gds README.rst \
  $(foreach corner,$(VIEW_CORNERS),tle_top_$(corner).lib) $(foreach mode,$(VIEW_MODES),tle_top_$(mode).sdc) \
  tle_top_func_1200.sdc)

# One set of Liberty views and one shift SDC serve both grades. Each of
# them is written once more at the other grade's clock into a scratch copy
# of the hand-off folders, and the stage stops unless both agree.
GRADE_CHECK := $(VIEWS)/grade_check
# the partition's Liberty views come from its flow, at the layout's clock
PART_LIB_PERIOD := $(or $(patsubst SDC_CLK_PERIOD=%,%,$(filter SDC_CLK_PERIOD=%,$(LAYOUT_GRADE))),$(VIEW_SPEC_PERIOD))
PART_LIB_OTHER := $(filter-out $(PART_LIB_PERIOD),$(VIEW_SPEC_PERIOD) $(VIEW_GRADE_PERIOD))
GRADE_COPY_PERIODS := $(foreach corner,$(VIEW_CORNERS),tle_part_$(corner).lib $(PART_LIB_OTHER) \
  tle_top_$(corner).lib $(VIEW_GRADE_PERIOD)) tle_part_shift.sdc $(VIEW_GRADE_PERIOD) tle_top_shift.sdc $(VIEW_GRADE_PERIOD)
GRADE_CHECK_FILES := $(foreach corner,$(VIEW_CORNERS),$(GRADE_CHECK)/tle_part/tle_part_$(corner).lib \
  $(GRADE_CHECK)/tle_top/tle_top_$(corner).lib) $(GRADE_CHECK)/tle_part/tle_part_shift.sdc $(GRADE_CHECK)/tle_top/tle_top_shift.sdc

.PHONY: views check-views views-fail

views: $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(VIEWS_LOGS)/check_grades.log

$(PART_HANDOFF) $(TOP_HANDOFF) $(VIEWS_LOGS) $(VIEWS_STAMPS) $(GRADE_CHECK)/tle_part $(GRADE_CHECK)/tle_top:
	mkdir -p $@

# A view is written under a temporary name and renamed, and a failed run
# leaves none behind.
define view_run
	$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 && mv $(3).new $(3) \
	  || { rm -f $(3) $(3).new; tail -n 20 $(VIEWS_LOGS)/$(1).log; echo "$(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
endef

# copies
define view_copy
$(1): $(VIEWS_STAMPS)/$(notdir $(1)).stamp | $(patsubst %/,%,$(dir $(1)))
	cp $(2) $(1).new && mv $(1).new $(1)

$(VIEWS_STAMPS)/$(notdir $(1)).stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $$@ 'copy' $(2)
endef

$(eval $(call view_copy,$(PART_HANDOFF)/tle_part.lef,$(BUILD)/part/tle_part.lef))
$(eval $(call view_copy,$(PART_HANDOFF)/tle_part.v,$(PART_FINAL).v))
$(eval $(call view_copy,$(PART_HANDOFF)/tle_part.spef,$(BUILD)/part/tle_part.spef))
$(eval $(call view_copy,$(PART_HANDOFF)/tle_part.gds,$(PART_FINAL).gds))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(PART_HANDOFF)/tle_part_$(corner).lib,$(BUILD)/part/tle_part_$(corner).lib)))
$(eval $(call view_copy,$(TOP_HANDOFF)/tle_top.v,$(TOP_FINAL).v))
$(eval $(call view_copy,$(TOP_HANDOFF)/tle_top.spef,$(TOP_FINAL_SPEF)))
$(eval $(call view_copy,$(TOP_HANDOFF)/tle_top.gds,$(TOP_FINAL).gds))

$(PART_HANDOFF)/README.rst: $(VIEWS_FLOW)/tle_part.rst | $(PART_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/README.rst: $(VIEWS_FLOW)/tle_top.rst | $(TOP_HANDOFF)
	cp $< $@

# constraints as plain SDC
PART_SDC_VIEW_RUN := VIEW_LAYOUT=$(PART_FINAL).odb VIEW_SPEF=$(BUILD)/part/tle_part.spef VIEW_SDC=$(PART_SDC) \
  $(PNR) $(VIEWS_FLOW)/constraints.tcl
TOP_SDC_VIEW_RUN := $(PART_VIEW_LIBS) VIEW_LAYOUT=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL_SPEF) \
  VIEW_SDC=$(TOP_SDC) $(PNR) $(VIEWS_FLOW)/constraints.tcl

$(VIEWS_STAMPS)/tle_part_sdc.stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $@ '$(PART_SDC_VIEW_RUN) $(TOOL_VERSIONS)' $(VIEWS_FLOW)/constraints.tcl $(FLOW_COMMON)/kit.tcl \
	  $(PART_SDC) $(PART_FINAL).odb $(BUILD)/part/tle_part.spef

$(VIEWS_STAMPS)/tle_top_sdc.stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $@ '$(TOP_SDC_VIEW_RUN) $(TOOL_VERSIONS)' $(VIEWS_FLOW)/constraints.tcl $(FLOW_COMMON)/kit.tcl \
	  $(TOP_SDC) $(TOP_FINAL).odb $(TOP_FINAL_SPEF) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/part/tle_part_$(corner).lib)

# one constraint view: the file, its level's run, the mode, the clock period
# and the log
define sdc_view
$(1): $(VIEWS_STAMPS)/$(2)_sdc.stamp | $(patsubst %/,%,$(dir $(1))) $(VIEWS_LOGS)
	$$(call view_run,$(6),SIGNOFF_MODE=$(4) SDC_CLK_PERIOD=$(5) VIEW_CONSTRAINTS=$$@.new $$($(3)),$$@)
endef

$(eval $(call sdc_view,$(PART_HANDOFF)/tle_part_func.sdc,tle_part,PART_SDC_VIEW_RUN,func,$(VIEW_SPEC_PERIOD),tle_part_func_sdc))
$(eval $(call sdc_view,$(PART_HANDOFF)/tle_part_func_1200.sdc,tle_part,PART_SDC_VIEW_RUN,func,$(VIEW_GRADE_PERIOD),tle_part_func_1200_sdc))
$(eval $(call sdc_view,$(PART_HANDOFF)/tle_part_shift.sdc,tle_part,PART_SDC_VIEW_RUN,shift,$(VIEW_SPEC_PERIOD),tle_part_shift_sdc))
$(eval $(call sdc_view,$(GRADE_CHECK)/tle_part/tle_part_shift.sdc,tle_part,PART_SDC_VIEW_RUN,shift,$(VIEW_GRADE_PERIOD),grade_tle_part_shift_sdc))
$(eval $(call sdc_view,$(TOP_HANDOFF)/tle_top_func.sdc,tle_top,TOP_SDC_VIEW_RUN,func,$(VIEW_SPEC_PERIOD),tle_top_func_sdc))
$(eval $(call sdc_view,$(TOP_HANDOFF)/tle_top_func_1200.sdc,tle_top,TOP_SDC_VIEW_RUN,func,$(VIEW_GRADE_PERIOD),tle_top_func_1200_sdc))
$(eval $(call sdc_view,$(TOP_HANDOFF)/tle_top_shift.sdc,tle_top,TOP_SDC_VIEW_RUN,shift,$(VIEW_SPEC_PERIOD),tle_top_shift_sdc))
$(eval $(call sdc_view,$(GRADE_CHECK)/tle_top/tle_top_shift.sdc,tle_top,TOP_SDC_VIEW_RUN,shift,$(VIEW_GRADE_PERIOD),grade_tle_top_shift_sdc))

# the top's abstract
TOP_ABSTRACT_RUN := VIEW_LAYOUT=$(TOP_FINAL).odb $(PNR) $(VIEWS_FLOW)/abstract.tcl

$(VIEWS_STAMPS)/tle_top_lef.stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $@ '$(TOP_ABSTRACT_RUN) $(TOOL_VERSIONS)' $(VIEWS_FLOW)/abstract.tcl $(FLOW_COMMON)/kit.tcl \
	  $(ROOT)/flow/top/procs.tcl $(TOP_FINAL).odb

$(TOP_HANDOFF)/tle_top.lef: $(VIEWS_STAMPS)/tle_top_lef.stamp | $(TOP_HANDOFF) $(VIEWS_LOGS)
	$(call view_run,tle_top_lef,VIEW_LEF=$@.new $(TOP_ABSTRACT_RUN),$@)

# The top's timing views leave out the port drivers, whose delay would enter
# every arc; one corner a session.
TOP_LIBERTY_RUN := VIEW_LAYOUT=$(TOP_FINAL).odb VIEW_SPEF=$(TOP_FINAL_SPEF) VIEW_SDC=$(TOP_SDC) \
  SDC_PORT_DRIVERS=0 $(PNR) $(VIEWS_FLOW)/liberty.tcl

$(VIEWS_STAMPS)/tle_top_lib.stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $@ '$(TOP_LIBERTY_RUN) $(TOOL_VERSIONS)' $(VIEWS_FLOW)/liberty.tcl $(FLOW_COMMON)/kit.tcl \
	  $(TOP_SDC) $(TOP_FINAL).odb $(TOP_FINAL_SPEF) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/part/tle_part_$(corner).lib)

$(TOP_HANDOFF)/tle_top_%.lib: $(VIEWS_STAMPS)/tle_top_lib.stamp | $(TOP_HANDOFF) $(VIEWS_LOGS)
	$(call view_run,tle_top_$*_lib,VIEW_CORNER=$* SDC_CLK_PERIOD=$(VIEW_SPEC_PERIOD) PART_LIB=$(BUILD)/part/tle_part_$*.lib \
	  VIEW_LIBERTY=$@.new $(TOP_LIBERTY_RUN),$@)

$(GRADE_CHECK)/tle_top/tle_top_%.lib: $(VIEWS_STAMPS)/tle_top_lib.stamp | $(GRADE_CHECK)/tle_top $(VIEWS_LOGS)
	$(call view_run,grade_tle_top_$*_lib,VIEW_CORNER=$* SDC_CLK_PERIOD=$(VIEW_GRADE_PERIOD) \
	  PART_LIB=$(BUILD)/part/tle_part_$*.lib VIEW_LIBERTY=$@.new $(TOP_LIBERTY_RUN),$@)

# The partition's own timing views are written by its flow at the layout's
# clock. Their copies at the other grade are written here, with the same
# settings and the same reset correction.
PART_LIBERTY_RUN := VIEW_LAYOUT=$(PART_FINAL).odb VIEW_SPEF=$(BUILD)/part/tle_part.spef VIEW_SDC=$(PART_SDC) \
  SDC_PORT_DRIVERS=0 VIEW_RESET_CHECKS=$(ROOT)/flow/part/reset_checks.tcl $(PNR) $(VIEWS_FLOW)/liberty.tcl

$(VIEWS_STAMPS)/tle_part_lib.stamp: FORCE | $(VIEWS_STAMPS)
	@$(STAMP) $@ 'SDC_CLK_PERIOD=$(PART_LIB_OTHER) $(PART_LIBERTY_RUN) $(TOOL_VERSIONS)' $(VIEWS_FLOW)/liberty.tcl $(FLOW_COMMON)/kit.tcl \
	  $(ROOT)/flow/part/reset_checks.tcl $(PART_SDC) $(PART_FINAL).odb $(BUILD)/part/tle_part.spef

$(GRADE_CHECK)/tle_part/tle_part_%.lib: $(VIEWS_STAMPS)/tle_part_lib.stamp | $(GRADE_CHECK)/tle_part $(VIEWS_LOGS)
	$(call view_run,grade_tle_part_$*_lib,VIEW_CORNER=$* SDC_CLK_PERIOD=$(PART_LIB_OTHER) VIEW_LIBERTY=$@.new \
	  $(PART_LIBERTY_RUN),$@)

# read-back checks
VIEW_CHECK_STEPS := part_layout top_layout part_timing top_timing
VIEW_CHECK_FAULTS := $(BUILD)/h_views

view_check = CHECK_VIEWS=$(1) CHECK_STEP=$(2) CHECK_PART_LAYOUT=$(PART_FINAL).odb CHECK_TOP_LAYOUT=$(TOP_FINAL).odb \
  CHECK_COPY_PERIODS='$(GRADE_COPY_PERIODS)' $(CHECK_PNR) $(ROOT)/scripts/check_views.tcl
view_check_gds = $(LAYOUT_PYTHON) $(ROOT)/scripts/check_views.py $(1)

# Both copies of every Liberty view and shift SDC must agree.
$(VIEWS_LOGS)/check_grades.log: $(GRADE_CHECK_FILES) $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) \
  $(ROOT)/scripts/check_views.tcl | $(VIEWS_LOGS)
	@$(call view_check,$(VIEWS),grades) > $@.new 2>&1; status=$$?; \
	grep -E '^(FAIL|check_views|tle_)' $@.new; \
	if [ $$status -ne 0 ]; then tail -n 3 $@.new; rm -f $@; echo "the grades' views differ, see $@.new"; exit 1; fi; \
	mv $@.new $@

# Every step runs, and the target fails if any of them did.
check-views: views | $(VIEWS_LOGS)
	@failed=""; \
	for step in $(VIEW_CHECK_STEPS) gds; do \
	  log=$(VIEWS_LOGS)/check_$$step.log; \
	  if [ $$step = gds ]; then $(call view_check_gds,$(VIEWS)) > $$log 2>&1; \
	  else $(call view_check,$(VIEWS),$$step) > $$log 2>&1; fi; \
	  status=$$?; \
	  grep -E '^(FAIL|check_views|tle_)' $$log; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$step"; tail -n 3 $$log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "every view read back"

# Damaged copies of single views, on which the check must fail with its own
# message. The other views of a copy are links to the built ones.
define view_fault
	tclsh $(ROOT)/tests/faults/damage_view.tcl $(1) $(VIEWS) $(VIEW_CHECK_FAULTS)/$(1)
	$(EXPECT_FAILURE) '$(3)' env $(call view_check,$(VIEW_CHECK_FAULTS)/$(1),$(2))
endef

views-fail: views
	$(call view_fault,part_pin_moved,part_layout,FAIL: pin key_data[0]: layout M5)
	$(call view_fault,top_band_closed,top_layout,M6 is blocked where it must stay open)
	$(call view_fault,top_arc_changed,top_timing,FAIL: tle_top_ss.lib rsp_data[0] output_early cell_rise)
	$(call view_fault,grade_arc_changed,grades,FAIL: tle_part_ss.lib pin key_data[0] setup_rising rise_constraint)
	$(call view_fault,grade_shift_changed,grades,FAIL: tle_top_shift.sdc differs at $(VIEW_GRADE_PERIOD) ps)
	$(call view_fault,part_grade_sdc_changed,part_timing,FAIL: tle_part_func_1200.sdc gives a worst setup slack)
