CHECKS_DIR := $(BUILD)/signoff_scripts
CHECKS_LOGS := $(CHECKS_DIR)/logs
CHECKS_SCRIPTS := $(ROOT)/scripts/signoff

# Layouts under test. CI lays the top out only to placement and judges that,
# and make signoff names the final layout.
CHECKS_PART_STAGE ?= final
CHECKS_TOP_STAGE ?= placed
CHECKS_PART_DEF ?= $(BUILD)/part/$(CHECKS_PART_STAGE).def
CHECKS_TOP_DEF ?= $(BUILD)/top/$(CHECKS_TOP_STAGE).def
CHECKS_TOP_SYNTH ?= $(BUILD)/top/synth.v
CHECKS_PART_LEF ?= $(BUILD)/part/tle_part.lef

# targets of the specification
SLVT_LIMIT_PCT := 28
UTILIZATION_PCT := 52
# The starting utilization is a target rather than a bound, so a point either
# way counts as met.
UTILIZATION_TOLERANCE_PCT := 1
ASPECT_LIMIT := 1.2
CHANNEL_LIMIT_UM := 12
M6_FREE_SHARE := 0.3333
PORT_INSERTION_PS := 340

CHECKS_SIM_MODELS := $(sort $(wildcard $(ROOT)/models/*.sv)) $(sort $(wildcard $(ROOT)/models/kit/*.sv))
CHECKS_RTL := $(ROOT)/rtl/tle_pkg.sv $(filter-out $(ROOT)/rtl/tle_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
CHECKS_CELLS := $(CHECKS_DIR)/cells.v
SCAN_HARNESS := $(ROOT)/tb/scan

.PHONY: signoff-scripts signoff-scripts-fail scan-part scan-top reset-x-rtl reset-x-netlist reset-x-layout slvt-share \
  utilization m6-reserve m6-reserve-top top-outline flat-timing flat-timing-placed top-placed-netlist scan-fail \
  reset-x-fail slvt-fail utilization-fail m6-fail m6-top-fail outline-fail flat-fail

signoff-scripts: scan-part scan-top reset-x-rtl reset-x-netlist reset-x-layout slvt-share utilization m6-reserve \
  m6-reserve-top top-outline flat-timing view-compare idle-power power-breakdown

signoff-scripts-fail: scan-fail reset-x-fail slvt-fail utilization-fail m6-fail m6-top-fail outline-fail flat-fail \
  view-compare-fail idle-power-fails power-breakdown-fails

$(CHECKS_LOGS):
	mkdir -p $@

# A check passes only on exit status 0 together with its own verdict line.
# The scripts write their results to a report beside the log. A short log,
# such as a simulation's, is shown whole, and of a long one only the verdict.
check_log = $(CHECKS_LOGS)/$(strip $(1)).log
check_report = $(CHECKS_DIR)/$(strip $(1)).rpt
show_result = if [ -s $(check_report) ]; then cat $(check_report); \
  elif [ $$(wc -l < $(check_log)) -le 20 ]; then cat $(check_log); \
  else grep -E '^$(strip $(2))$$' $(check_log) || tail -n 20 $(check_log); fi

define run_check
	@rm -f $(check_report); \
	if CHECK_REPORT=$(check_report) $(2) > $(check_log) 2>&1 && grep -q -E '^$(strip $(3))$$' $(check_log); then \
	  $(call show_result,$(1),$(3)); \
	else \
	  $(call show_result,$(1),$(3)); echo "$(strip $(1)) failed, see $(check_log)"; exit 1; \
	fi
endef

# A seen-to-fail run passes only when the check fails with its own message.
define expect_failure
	@$(EXPECT_FAILURE) '$(strip $(3))' $(2) > $(call check_log,$(1)) 2>&1 && tail -n 1 $(call check_log,$(1)) \
	  || { tail -n 20 $(call check_log,$(1)); echo "$(strip $(1)) did not fail as it must"; exit 1; }
endef

$(CHECKS_CELLS): $(CHECKS_SCRIPTS)/cell_models.tcl | $(CHECKS_LOGS)
	CELL_MODELS=$@ yosys -q -c $< > $(CHECKS_LOGS)/cells.log 2>&1 || { tail $(CHECKS_LOGS)/cells.log; rm -f $@; exit 1; }

# scan chains of the partition, then of the top through the partitions
scan-part: $(CHECKS_CELLS) | $(CHECKS_LOGS)
	$(call run_check,scan_part_chains,CHAIN_DEF=$(CHECKS_PART_DEF) CHAIN_TABLE=$(CHECKS_DIR)/part_chains.txt \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/scan_chains.tcl,CHAINS PASS)
	$(call run_check,part_netlist,NETLIST_DEF=$(CHECKS_PART_DEF) NETLIST_OUT=$(CHECKS_DIR)/part.v \
	  $(CHECK_PNR) $(ROOT)/scripts/netlist_from_def.tcl,left out: .*)
	$(call run_check,scan_part,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) scan_part_tb \
	  $(SCAN_HARNESS)/scan_checker.sv $(SCAN_HARNESS)/scan_part_tb.sv $(CHECKS_DIR)/part.v $(CHECKS_CELLS) \
	  $(CHECKS_SIM_MODELS) +chains=$(CHECKS_DIR)/part_chains.txt,SCAN PASS)

scan-top: scan-part
	$(call run_check,scan_top_chains,CHAIN_DEF=$(CHECKS_TOP_DEF) CHAIN_ABSTRACTS=$(CHECKS_PART_LEF) \
	  CHAIN_BLOCK_TABLE=$(CHECKS_DIR)/part_chains.txt CHAIN_TABLE=$(CHECKS_DIR)/top_chains.txt \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/scan_chains.tcl,CHAINS PASS)
	$(call run_check,top_netlist,NETLIST_DEF=$(CHECKS_TOP_DEF) NETLIST_LEFS=$(CHECKS_PART_LEF) \
	  NETLIST_OUT=$(CHECKS_DIR)/top.v $(CHECK_PNR) $(ROOT)/scripts/netlist_from_def.tcl,left out: .*)
	$(call run_check,scan_top,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) scan_top_tb \
	  $(SCAN_HARNESS)/scan_checker.sv $(SCAN_HARNESS)/scan_top_tb.sv $(CHECKS_DIR)/top.v $(CHECKS_DIR)/part.v \
	  $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) +chains=$(CHECKS_DIR)/top_chains.txt,SCAN PASS)

# control outputs known after both resets, from an unknown start
reset-x-rtl: | $(CHECKS_LOGS)
	$(call run_check,reset_x_rtl,$(SIM_RUN) $(SIM_THREADS) $(SIM_TOP_OPTION) reset_x_tb $(CHECKS_RTL) \
	  $(CHECKS_SIM_MODELS) $(SCAN_HARNESS)/reset_x_tb.sv,RESET PASS)

reset-x-netlist: $(CHECKS_CELLS) | $(CHECKS_LOGS)
	$(call run_check,reset_x_netlist,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) reset_x_tb \
	  $(CHECKS_TOP_SYNTH) $(BUILD)/part/synth.v $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) $(SCAN_HARNESS)/reset_x_tb.sv, \
	  RESET PASS)

# the stitched layout netlists, whose scan_out follows unreset chain ends
reset-x-layout: scan-top
	$(call run_check,reset_x_layout,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) reset_x_tb \
	  $(CHECKS_DIR)/top.v $(CHECKS_DIR)/part.v $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) $(SCAN_HARNESS)/reset_x_tb.sv \
	  +stitched,RESET PASS)

# floorplan and library targets
slvt-share: | $(CHECKS_LOGS)
	$(call run_check,slvt_part,SLVT_DEF=$(CHECKS_PART_DEF) SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/slvt_share.tcl,SLVT PASS)
	$(call run_check,slvt_top,SLVT_DEF=$(CHECKS_TOP_DEF) SLVT_ABSTRACTS=$(CHECKS_PART_LEF) \
	  SLVT_LIMIT=$(SLVT_LIMIT_PCT) $(CHECK_PNR) $(CHECKS_SCRIPTS)/slvt_share.tcl,SLVT PASS)

utilization: | $(CHECKS_LOGS)
	$(call run_check,utilization,UTIL_DEF=$(BUILD)/part/floorplan.def UTIL_TARGET=$(UTILIZATION_PCT) \
	  UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) $(CHECK_PNR) $(CHECKS_SCRIPTS)/utilization.tcl,UTILIZATION PASS)

m6-reserve: | $(CHECKS_LOGS)
	$(call run_check,m6_reserve,M6_DEF=$(CHECKS_PART_DEF) M6_ABSTRACT=$(CHECKS_PART_LEF) M6_SHARE=$(M6_FREE_SHARE) \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/m6_reserve.tcl,M6_RESERVE PASS)

m6-reserve-top: | $(CHECKS_LOGS)
	$(call run_check,m6_reserve_top,M6_DEF=$(CHECKS_TOP_DEF) M6_ABSTRACT=$(CHECKS_PART_LEF) M6_SHARE=$(M6_FREE_SHARE) \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/m6_reserve_top.tcl,M6_RESERVE_TOP PASS)

top-outline: | $(CHECKS_LOGS)
	$(call run_check,top_outline,OUTLINE_DEF=$(CHECKS_TOP_DEF) OUTLINE_ABSTRACTS=$(CHECKS_PART_LEF) \
	  OUTLINE_ASPECT=$(ASPECT_LIMIT) OUTLINE_CHANNEL=$(CHANNEL_LIMIT_UM) $(CHECK_PNR) \
	  $(CHECKS_SCRIPTS)/top_outline.tcl,OUTLINE PASS)

# flat timing across both levels, one session for each mode and corner
FLAT_TOP_NETLIST ?= $(BUILD)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/top/tle_top.spef
FLAT_PART_NETLIST ?= $(BUILD)/part/final.v
FLAT_PART_SPEF ?= $(BUILD)/part/tle_part.spef
FLAT_CLOCKS ?= propagated
FLAT_SESSIONS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
flat_env = SDC_CLK_PERIOD=$(2) FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_TOP_SDC=$(ROOT)/constraints/tle_top.sdc FLAT_PART_SDC=$(ROOT)/constraints/tle_part.sdc \
  FLAT_PORT_INSERTION_PS=$(PORT_INSERTION_PS) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF)

# func periods of the two speed grades (ps), the specification's 1.06 GHz and
# the 1.2 GHz grade, which the constraints take from SDC_CLK_PERIOD
CHECKS_PERIODS := 943 833
FLAT_GRADES := $(addprefix flat-timing-,$(CHECKS_PERIODS))
flat_grade_sessions = $(addprefix flat-session-$(1)-,$(FLAT_SESSIONS))

.PHONY: $(FLAT_GRADES)

# Every session of every grade runs, so that one miss still leaves the
# figures of the rest.
define flat_verdict
	@failed=0; \
	for period in $(1); do \
	  for session in $(FLAT_SESSIONS); do \
	    grep -q '^FLAT TIMING PASS$$' $(CHECKS_LOGS)/flat_$${period}_$$session.log \
	      || { echo "flat timing failed at $$period ps in $$session"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat timing failed in $$failed of $(words $(foreach period,$(1),$(FLAT_SESSIONS))) sessions"; exit 1; }
endef

flat-timing: $(foreach period,$(CHECKS_PERIODS),$(call flat_grade_sessions,$(period)))
	$(call flat_verdict,$(CHECKS_PERIODS))

$(FLAT_GRADES): flat-timing-%: $(call flat_grade_sessions,%)
	$(call flat_verdict,$*)

flat_period = $(word 1,$(subst -, ,$*))
flat_session = $(word 2,$(subst -, ,$*))
flat_name = flat_$(flat_period)_$(flat_session)

flat-session-%: | $(CHECKS_LOGS)
	@echo "flat timing at $(flat_period) ps, $(flat_session)"
	-$(call run_check,$(flat_name),$(call flat_env,$(flat_session),$(flat_period)) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PATHS=$(CHECKS_DIR)/$(flat_name)_paths.rpt \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/flat_timing.tcl,FLAT TIMING PASS)

# A placed top has no clock tree and no parasitics, so these sessions give
# figures with ideal clocks and always end incomplete.
top-placed-netlist: | $(CHECKS_LOGS)
	$(call run_check,top_placed_netlist,NETLIST_DEF=$(BUILD)/top/placed.def NETLIST_LEFS=$(CHECKS_PART_LEF) \
	  NETLIST_OUT=$(CHECKS_DIR)/top_placed.v $(CHECK_PNR) $(ROOT)/scripts/netlist_from_def.tcl,left out: .*)

flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed: FLAT_TOP_NETLIST = $(CHECKS_DIR)/top_placed.v
flat-timing-placed: FLAT_TOP_SPEF = $(BUILD)/top/placed.spef
flat-timing-placed: top-placed-netlist flat-timing

# seen to fail, each on a bad input
scan-fail: scan-part
	awk '$$1 == 3 { $$2 = $$2 + 1 } { print }' $(CHECKS_DIR)/part_chains.txt > $(CHECKS_DIR)/bad_chains.txt
	$(call expect_failure,scan_fail_length,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) \
	  scan_part_tb $(SCAN_HARNESS)/scan_checker.sv $(SCAN_HARNESS)/scan_part_tb.sv $(CHECKS_DIR)/part.v \
	  $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) +chains=$(CHECKS_DIR)/bad_chains.txt,SCAN FAIL)
	sed '0,/( [^ ]* SI )/s/( [^ ]* SI )//' $(CHECKS_PART_DEF) > $(CHECKS_DIR)/bad_chain.def
	$(call expect_failure,scan_fail_open,env CHAIN_DEF=$(CHECKS_DIR)/bad_chain.def \
	  CHAIN_TABLE=$(CHECKS_DIR)/bad_chain_table.txt $(CHECK_PNR) $(CHECKS_SCRIPTS)/scan_chains.tcl,CHAINS FAIL)

reset-x-fail: | $(CHECKS_LOGS)
	$(call expect_failure,reset_x_fail,$(SIM_RUN) $(SIM_THREADS) $(SIM_TOP_OPTION) reset_x_tb $(CHECKS_RTL) \
	  $(CHECKS_SIM_MODELS) $(SCAN_HARNESS)/reset_x_tb.sv +skip_ring_reset,RESET FAIL)

slvt-fail: | $(CHECKS_LOGS)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' $(CHECKS_PART_DEF) \
	  > $(CHECKS_DIR)/bad_slvt.def
	$(call expect_failure,slvt_fail,env SLVT_DEF=$(CHECKS_DIR)/bad_slvt.def SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/slvt_share.tcl,SLVT FAIL)

utilization-fail: | $(CHECKS_LOGS)
	sed -E '/^ROW ROW_[2-9][0-9]{2}[_ ]/d' $(BUILD)/part/floorplan.def > $(CHECKS_DIR)/bad_utilization.def
	$(call expect_failure,utilization_fail,env UTIL_DEF=$(CHECKS_DIR)/bad_utilization.def UTIL_TARGET=$(UTILIZATION_PCT) \
	  UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE_PCT) $(CHECK_PNR) $(CHECKS_SCRIPTS)/utilization.tcl,UTILIZATION FAIL)

# an abstract that blocks the whole of M6
m6-fail: | $(CHECKS_LOGS)
	sed '/^  OBS/a\    LAYER M6 ;\n      RECT 0 0 10000 10000 ;' $(CHECKS_PART_LEF) > $(CHECKS_DIR)/bad_m6.lef
	$(call expect_failure,m6_fail,env M6_DEF=$(CHECKS_PART_DEF) M6_ABSTRACT=$(CHECKS_DIR)/bad_m6.lef \
	  M6_SHARE=$(M6_FREE_SHARE) $(CHECK_PNR) $(CHECKS_SCRIPTS)/m6_reserve.tcl,M6_RESERVE FAIL)

# a top wire on M6 across the lowest band of u_part0 and on into the channel
m6-top-fail: | $(CHECKS_LOGS)
	FAULT_SOURCE=$(CHECKS_TOP_DEF) FAULT_LEFS=$(CHECKS_PART_LEF) FAULT_TARGET=$(CHECKS_DIR)/bad_m6_top.def \
	  $(CHECK_PNR) $(ROOT)/tests/faults/damage_m6_top.tcl > $(CHECKS_LOGS)/damage_m6_top.log 2>&1 \
	  || { tail -n 20 $(CHECKS_LOGS)/damage_m6_top.log; exit 1; }
	$(call expect_failure,m6_top_fail,env M6_DEF=$(CHECKS_DIR)/bad_m6_top.def M6_ABSTRACT=$(CHECKS_PART_LEF) \
	  M6_SHARE=$(M6_FREE_SHARE) $(CHECK_PNR) $(CHECKS_SCRIPTS)/m6_reserve_top.tcl,wire of net m6_band_fault)

outline-fail: | $(CHECKS_LOGS)
	awk '/^DIEAREA/ { $$8 = 2 * $$8 } { print }' $(CHECKS_TOP_DEF) > $(CHECKS_DIR)/bad_outline.def
	$(call expect_failure,outline_fail,env OUTLINE_DEF=$(CHECKS_DIR)/bad_outline.def OUTLINE_ABSTRACTS=$(CHECKS_PART_LEF) \
	  OUTLINE_ASPECT=$(ASPECT_LIMIT) OUTLINE_CHANNEL=$(CHANNEL_LIMIT_UM) $(CHECK_PNR) \
	  $(CHECKS_SCRIPTS)/top_outline.tcl,OUTLINE FAIL)

# A missing netlist, a period of no grade, then the func period cut to
# 400 ps. The placed run always ends incomplete, so the last must fail on its
# slack.
flat-fail: top-placed-netlist
	$(call expect_failure,flat_fail_missing,env $(call flat_env,func_ss,943) FLAT_CLOCKS=propagated \
	  FLAT_TOP_NETLIST=$(CHECKS_DIR)/missing.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PATHS=$(CHECKS_DIR)/flat_fail_paths.rpt \
	  $(CHECK_PNR) $(CHECKS_SCRIPTS)/flat_timing.tcl,ERROR: missing file)
	$(call expect_failure,flat_fail_grade,env $(call flat_env,func_ss,900) FLAT_CLOCKS=ideal \
	  FLAT_TOP_NETLIST=$(CHECKS_DIR)/top_placed.v FLAT_TOP_SPEF=$(BUILD)/top/placed.spef \
	  FLAT_PATHS=$(CHECKS_DIR)/flat_fail_paths.rpt $(CHECK_PNR) $(CHECKS_SCRIPTS)/flat_timing.tcl,no grade with a 900 ps clock)
	sed 's/^    set clk_period \$$func_period$$/    set clk_period 400/' $(ROOT)/constraints/tle_top.sdc > $(CHECKS_DIR)/bad_period.sdc
	! cmp -s $(ROOT)/constraints/tle_top.sdc $(CHECKS_DIR)/bad_period.sdc || { echo "the period was not cut"; exit 1; }
	$(call expect_failure,flat_fail_period,env $(call flat_env,func_ss,943) FLAT_TOP_SDC=$(CHECKS_DIR)/bad_period.sdc \
	  FLAT_CLOCKS=ideal FLAT_TOP_NETLIST=$(CHECKS_DIR)/top_placed.v FLAT_TOP_SPEF=$(BUILD)/top/placed.spef \
	  FLAT_PATHS=$(CHECKS_DIR)/flat_fail_paths.rpt $(CHECK_PNR) $(CHECKS_SCRIPTS)/flat_timing.tcl,worst setup slack -)

# The partition's timing view against flat timing at every pin group, each
# session on one side, mode and corner, then the table of all of them, at
# each grade.
view_compare_dir = $(CHECKS_DIR)/view_compare_$(1)
VIEW_COMPARE_SESSIONS := func_ss func_ff shift_ss shift_ff
# The view's tables differ from flat timing by up to 1.7 ps either way (run
# C15). A pin whose view is kinder than flat timing by more than this
# tolerance fails the target unless its group is listed below.
VIEW_COMPARE_TOLERANCE_PS := 5
# Each entry gives a group, the most by which its view may be kinder (ps) and
# the traced reason. The rst_n and ring_rst_n entries of release 1.4 are
# kinder nowhere on P10 and T10 at either grade, as flat timing's reference
# for those inputs no longer comes later than the views', so the list is
# empty.
VIEW_COMPARE_KNOWN :=
view_compare_env = SDC_CLK_PERIOD=$(1) COMPARE_TOP_NETLIST=$(FLAT_TOP_NETLIST) COMPARE_TOP_SPEF=$(FLAT_TOP_SPEF) COMPARE_TOP_SDC=$(TOP_SDC) \
  COMPARE_PART_NETLIST=$(FLAT_PART_NETLIST) COMPARE_PART_SPEF=$(FLAT_PART_SPEF)
view_compare_time = COMPARE_STEP=time COMPARE_SIDE=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) \
  COMPARE_PART_LIB=$(BUILD)/part/tle_part_$(3).lib COMPARE_SLACKS=$(4).slacks COMPARE_PATHS=$(4)_paths.rpt
view_compare_table = COMPARE_STEP=table COMPARE_DIR=$(1) COMPARE_SESSIONS="$(VIEW_COMPARE_SESSIONS)" \
  COMPARE_TABLE=$(1)/table.txt COMPARE_TOLERANCE_PS=$(VIEW_COMPARE_TOLERANCE_PS) COMPARE_KNOWN="$(VIEW_COMPARE_KNOWN)"
VIEW_COMPARE_RUN = $(PNR) $(ROOT)/scripts/view_compare.tcl

VIEW_COMPARE_GRADES := $(addprefix view-compare-,$(CHECKS_PERIODS))

.PHONY: view-compare $(VIEW_COMPARE_GRADES) view-compare-fail view-correction-fail

view-compare: $(VIEW_COMPARE_GRADES)

$(VIEW_COMPARE_GRADES): view-compare-%:
	@echo "view comparison at $* ps"
	@mkdir -p $(call view_compare_dir,$*)
	@for session in $(VIEW_COMPARE_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  for side in view layout flat; do \
	    name=$(call view_compare_dir,$*)/$${side}_$$session; \
	    env $(call view_compare_env,$*) $(call view_compare_time,$$side,$$mode,$$corner,$${name}) $(VIEW_COMPARE_RUN) \
	      > $$name.log 2>&1 || { tail -n 5 $$name.log; echo "view comparison $$side $$session failed at $* ps"; exit 1; }; \
	  done; \
	done
	@env $(call view_compare_env,$*) $(call view_compare_table,$(call view_compare_dir,$*)) $(VIEW_COMPARE_RUN) \
	  > $(call view_compare_dir,$*)/table.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|known group|pin checks|VIEW COMPARE)' $(call view_compare_dir,$*)/table.log; \
	  [ $$status -eq 0 ] && grep -q '^VIEW COMPARE PASS$$' $(call view_compare_dir,$*)/table.log \
	  || { echo "view comparison failed at $* ps, see $(call view_compare_dir,$*)/table.txt"; exit 1; }

# seen to fail: a missing SPEF, a pin group that matches nothing, a session
# file with a line that the table step cannot read, and one where the reset
# input is 20 ps kinder in the view, all at 943 ps
VIEW_COMPARE_FAULTS = $(CHECKS_DIR)/faults/view_compare
VIEW_COMPARE_DIR = $(call view_compare_dir,943)

view-compare-fail: view-compare-943 view-correction-fail
	rm -rf $(VIEW_COMPARE_FAULTS) && mkdir -p $(VIEW_COMPARE_FAULTS)
	$(EXPECT_FAILURE) 'ERROR: missing file $(VIEW_COMPARE_FAULTS)/missing.spef' env $(call view_compare_env,943) \
	  $(call view_compare_time,flat,func,ss,$(VIEW_COMPARE_FAULTS)/missing) COMPARE_PART_SPEF=$(VIEW_COMPARE_FAULTS)/missing.spef \
	  $(VIEW_COMPARE_RUN)
	$(EXPECT_FAILURE) 'ERROR: pin group key_address matches no pin of u_part0' env $(call view_compare_env,943) \
	  $(call view_compare_time,view,func,ss,$(VIEW_COMPARE_FAULTS)/group) COMPARE_GROUPS=key_address $(VIEW_COMPARE_RUN)
	cp $(VIEW_COMPARE_DIR)/*.slacks $(VIEW_COMPARE_FAULTS)/
	sed '/^slack u_part0 key_data\[0\] input max /s/[-0-9.]*$$/12,5/' $(VIEW_COMPARE_DIR)/flat_func_ss.slacks \
	  > $(VIEW_COMPARE_FAULTS)/flat_func_ss.slacks
	! cmp -s $(VIEW_COMPARE_DIR)/flat_func_ss.slacks $(VIEW_COMPARE_FAULTS)/flat_func_ss.slacks \
	  || { echo "the session file was not damaged"; exit 1; }
	$(EXPECT_FAILURE) 'flat_func_ss.slacks: unparsed line' env $(call view_compare_env,943) \
	  $(call view_compare_table,$(VIEW_COMPARE_FAULTS)) $(VIEW_COMPARE_RUN)
	mkdir -p $(VIEW_COMPARE_FAULTS)/allowance && cp $(VIEW_COMPARE_DIR)/*.slacks $(VIEW_COMPARE_FAULTS)/allowance/
	awk '$$2 == "u_part0" && $$3 == "rst_n" && $$5 == "max" { $$6 = sprintf("%.3f", $$6 + 20) } { print }' \
	  $(VIEW_COMPARE_DIR)/view_func_ss.slacks > $(VIEW_COMPARE_FAULTS)/allowance/view_func_ss.slacks
	! cmp -s $(VIEW_COMPARE_DIR)/view_func_ss.slacks $(VIEW_COMPARE_FAULTS)/allowance/view_func_ss.slacks \
	  || { echo "the session file was not damaged"; exit 1; }
	$(EXPECT_FAILURE) 'kinder (new): view func_ss setup u_part0/rst_n' env $(call view_compare_env,943) \
	  $(call view_compare_table,$(VIEW_COMPARE_FAULTS)/allowance) $(VIEW_COMPARE_RUN)

# The view stage's correction of the reset checks, on the built view with
# rst_n renamed and on the built view itself, which is corrected already.
VIEW_CORRECTION_FAULTS = $(CHECKS_DIR)/faults/view_correction
VIEW_CORRECTION_RUN = tclsh $(PART_FLOW)/reset_checks.tcl

view-correction-fail:
	rm -rf $(VIEW_CORRECTION_FAULTS) && mkdir -p $(VIEW_CORRECTION_FAULTS)
	sed 's/^    pin("rst_n") {$$/    pin("reset_n") {/' $(BUILD)/part/tle_part_ss.lib > $(VIEW_CORRECTION_FAULTS)/renamed.lib
	! cmp -s $(BUILD)/part/tle_part_ss.lib $(VIEW_CORRECTION_FAULTS)/renamed.lib || { echo "the pin was not renamed"; exit 1; }
	$(EXPECT_FAILURE) 'reset checks: 0 groups pin("rst_n") in the cell' $(VIEW_CORRECTION_RUN) \
	  $(VIEW_CORRECTION_FAULTS)/renamed.lib $(VIEW_CORRECTION_FAULTS)/renamed_corrected.lib
	$(EXPECT_FAILURE) 'reset checks: the check of pin rst_n is already corrected' $(VIEW_CORRECTION_RUN) \
	  $(BUILD)/part/tle_part_ss.lib $(VIEW_CORRECTION_FAULTS)/twice.lib
