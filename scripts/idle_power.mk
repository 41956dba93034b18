IDLE_DIR := $(BUILD)/idle
IDLE_BENCH := $(ROOT)/tests/idle/tle_idle_tb.sv
IDLE_TREE := $(ROOT)/tests/cases/tree_signed.hex
IDLE_LOOKUPS := $(ROOT)/tests/cases/lookups_signed.hex
IDLE_TOP_NETLIST ?= $(BUILD)/top/final.v
IDLE_TOP_SPEF ?= $(BUILD)/top/tle_top.spef
IDLE_PART_NETLIST ?= $(BUILD)/part/final.v
IDLE_PART_SPEF ?= $(BUILD)/part/tle_part.spef
IDLE_PART_LIB ?= $(BUILD)/part/tle_part_tt.lib

# the project's release target for idle power at each grade (mW), the engine
# and all 46 memory macros together
IDLE_ENGINE_BOUND_943 := 28
IDLE_ENGINE_BOUND_833 := 31
IDLE_MACRO_BOUND := 6.0

IDLE_CYCLES := 2000
IDLE_WINDOW_CYCLES := 1000
IDLE_TOP_SCOPE := tle_idle_tb.dut
IDLE_PARTS := u_part0 u_part1 u_part2 u_part3
IDLE_PART_SCOPE ?= u_part0
# Every signal pin takes its activity from its net in the dump. A pin left
# without one would be given the timer's default activity, so only a
# thousandth of them may be.
IDLE_UNANNOTATED_PCT := 0.1

idle_period_ns = $(if $(filter 833,$(1)),0.833,0.943)
idle_grade = $(if $(filter 833,$(1)),1.2 GHz,1.06 GHz)
idle_limits = $(ROOT)/signoff/tle_$(2)$(if $(filter 833,$(1)),_1200).limits.toml
idle_engine_bound = $(IDLE_ENGINE_BOUND_$(1))

IDLE_GRADES := $(addprefix idle-power-,$(CHECKS_PERIODS))
IDLE_MEASURES := $(addprefix idle-measure-,$(CHECKS_PERIODS))
IDLE_RTL_RUNS := $(addprefix idle-bench-rtl-,$(CHECKS_PERIODS))

.PHONY: idle-power idle-bench-rtl idle-power-fails $(IDLE_GRADES) $(IDLE_MEASURES) $(IDLE_RTL_RUNS)

$(IDLE_DIR):
	mkdir -p $@

idle_bench_args = +period_ns=$(call idle_period_ns,$(1)) +tree=$(IDLE_TREE) +lookups=$(IDLE_LOOKUPS) \
  +idle_cycles=$(IDLE_CYCLES) +window_cycles=$(IDLE_WINDOW_CYCLES)

# the bench on the RTL, without a dump
idle-bench-rtl: $(IDLE_RTL_RUNS)

$(IDLE_RTL_RUNS): idle-bench-rtl-%: | $(CHECKS_LOGS)
	$(call run_check,idle_bench_rtl_$*,$(SIM_RUN) $(SIM_THREADS) $(SIM_TOP_OPTION) tle_idle_tb $(CHECKS_RTL) \
	  $(CHECKS_SIM_MODELS) $(IDLE_BENCH) $(call idle_bench_args,$*),IDLE BENCH PASS)

# power of each level at TT with its own netlist and parasitics, a fourth
# argument adding settings
idle_tables = IDLE_LEVEL=$(2) IDLE_UNANNOTATED_PCT=$(IDLE_UNANNOTATED_PCT) IDLE_VCD=$(3) \
  IDLE_INSTANCES=$(1)/$(2)_instances.tsv IDLE_MACROS=$(1)/$(2)_macros.tsv IDLE_CLOCK_CELLS=$(1)/$(2)_clock_cells.tsv \
  $(if $(filter top,$(2)),IDLE_SCOPE=$(subst .,/,$(IDLE_TOP_SCOPE)) IDLE_NETLIST=$(IDLE_TOP_NETLIST) \
  IDLE_SPEF=$(IDLE_TOP_SPEF) IDLE_BLOCK_LIBS=$(IDLE_PART_LIB),IDLE_SCOPE=$(subst .,/,$(IDLE_TOP_SCOPE))/$(IDLE_PART_SCOPE) \
  IDLE_NETLIST=$(IDLE_PART_NETLIST) IDLE_SPEF=$(IDLE_PART_SPEF)) $(4) $(CHECK_PNR) $(ROOT)/scripts/idle_power.tcl

idle_summary = python3 $(ROOT)/scripts/idle_power.py --grade '$(call idle_grade,$(1))' \
  --period-ns $(call idle_period_ns,$(1)) --window-cycles $(IDLE_WINDOW_CYCLES) --vcd $(3) \
  --top-scope $(IDLE_TOP_SCOPE) --part-scope $(IDLE_PART_SCOPE) --part-instances $(IDLE_PARTS) --tables $(2) \
  --top-limits $(call idle_limits,$(1),top) --part-limits $(call idle_limits,$(1),part) \
  --engine-bound-mw $(call idle_engine_bound,$(1)) --macro-bound-mw $(IDLE_MACRO_BOUND)

# The final netlists of both levels are simulated from the tree load to the
# end of the idle time, with the dump over its last window, and each level
# is then analysed on its own netlist. The steps run every time, as the
# layouts they read may have changed.
$(IDLE_MEASURES): idle-measure-%: $(CHECKS_CELLS) | $(IDLE_DIR) $(CHECKS_LOGS)
	@rm -rf $(IDLE_DIR)/idle_$*.vcd $(IDLE_DIR)/tables_$* && mkdir -p $(IDLE_DIR)/tables_$*
	$(call run_check,idle_sim_$*,$(SIM_RUN) $(SIM_THREADS) $(SIM_NETLIST_OPTIONS) $(SIM_TOP_OPTION) tle_idle_tb \
	  $(IDLE_TOP_NETLIST) $(IDLE_PART_NETLIST) $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) $(IDLE_BENCH) \
	  $(call idle_bench_args,$*) +vcd=$(IDLE_DIR)/idle_$*.vcd,IDLE BENCH PASS)
	$(call run_check,idle_top_$*,$(call idle_tables,$(IDLE_DIR)/tables_$*,top,$(IDLE_DIR)/idle_$*.vcd),top: tables written .*)
	$(call run_check,idle_part_$*,$(call idle_tables,$(IDLE_DIR)/tables_$*,part,$(IDLE_DIR)/idle_$*.vcd),part: tables written .*)

$(IDLE_GRADES): idle-power-%: idle-measure-%
	$(call run_check,idle_power_$*,$(call idle_summary,$*,$(IDLE_DIR)/tables_$*,$(IDLE_DIR)/idle_$*.vcd),IDLE POWER PASS .*)

# Both grades run, so that a miss at one still leaves the figures of the
# other.
idle-power:
	@failed=0; \
	for period in $(CHECKS_PERIODS); do \
	  $(MAKE) --no-print-directory idle-power-$$period || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "idle power failed at $$failed of $(words $(CHECKS_PERIODS)) grades"; exit 1; }

# seen to fail at 943 ps: the bench given 20 cycles for results that take
# 24, a missing parasitics file, the top given the partition's parasitics,
# the partition analysed with the bench's scope of the dump, a dump with a
# line that cannot be read, a dump in which one SRAM of the counted
# partition is enabled throughout, and one in which its clock rises once
IDLE_FAULTS := $(IDLE_DIR)/faults
IDLE_FAULT_TABLES := $(IDLE_DIR)/tables_943
IDLE_FAULT_MACRO := g_lane[0].u_lane.u_level7.u_sram.u_macro

idle-power-fails: idle-measure-943
	rm -rf $(IDLE_FAULTS) && mkdir -p $(IDLE_FAULTS)/tables
	$(call expect_failure,idle_fail_results,$(SIM_RUN) $(SIM_THREADS) $(SIM_TOP_OPTION) tle_idle_tb $(CHECKS_RTL) \
	  $(CHECKS_SIM_MODELS) $(IDLE_BENCH) $(call idle_bench_args,943) +result_limit=20,IDLE BENCH FAIL)
	$(call expect_failure,idle_fail_missing,env $(call idle_tables,$(IDLE_FAULTS)/tables,part,$(IDLE_DIR)/idle_943.vcd, \
	  IDLE_SPEF=$(IDLE_FAULTS)/missing.spef),ERROR: missing file $(IDLE_FAULTS)/missing.spef)
	$(call expect_failure,idle_fail_parasitics,env $(call idle_tables,$(IDLE_FAULTS)/tables,top,$(IDLE_DIR)/idle_943.vcd, \
	  IDLE_SPEF=$(IDLE_PART_SPEF)),loaded nets have no parasitics)
	$(call expect_failure,idle_fail_scope,env $(call idle_tables,$(IDLE_FAULTS)/tables,part,$(IDLE_DIR)/idle_943.vcd, \
	  IDLE_SCOPE=$(firstword $(subst ., ,$(IDLE_TOP_SCOPE)))),pins have no simulated activity)
	python3 $(ROOT)/tests/faults/damage_vcd.py unparsed $(IDLE_DIR)/idle_943.vcd $(IDLE_FAULTS)/unparsed.vcd
	$(call expect_failure,idle_fail_unparsed,$(call idle_summary,943,$(IDLE_FAULT_TABLES),$(IDLE_FAULTS)/unparsed.vcd), \
	  unparsed line)
	python3 $(ROOT)/tests/faults/damage_vcd.py enable_high $(IDLE_DIR)/idle_943.vcd $(IDLE_FAULTS)/enabled.vcd \
	  --scope $(IDLE_TOP_SCOPE).$(IDLE_PART_SCOPE) --macros $(IDLE_FAULT_TABLES)/part_macros.tsv --macro '$(IDLE_FAULT_MACRO)'
	$(call expect_failure,idle_fail_enabled,$(call idle_summary,943,$(IDLE_FAULT_TABLES),$(IDLE_FAULTS)/enabled.vcd), \
	  IDLE POWER FAIL at 1.06 GHz)
	grep -F '$(IDLE_PART_SCOPE)/$(IDLE_FAULT_MACRO) ' $(call check_log,idle_fail_enabled) | grep -q ' 1.000 ' \
	  || { echo "the enabled SRAM's share is not 1.000"; exit 1; }
	python3 $(ROOT)/tests/faults/damage_vcd.py clock_edge $(IDLE_DIR)/idle_943.vcd $(IDLE_FAULTS)/clock_edge.vcd \
	  --scope $(IDLE_TOP_SCOPE).$(IDLE_PART_SCOPE) --macros $(IDLE_FAULT_TABLES)/part_macros.tsv --macro '$(IDLE_FAULT_MACRO)'
	$(call expect_failure,idle_fail_clock_edge,$(call idle_summary,943,$(IDLE_FAULT_TABLES),$(IDLE_FAULTS)/clock_edge.vcd), \
	  1 memory clock edges at 1 pins)

# full-rate power by kind of cell, from the last sign-off runs of both grades
POWER_RUNS ?= $(BUILD)/signoff
power_breakdown = python3 $(ROOT)/scripts/power_breakdown.py --signoff-dir $(1) --limits-dir $(ROOT)/signoff $(2)
POWER_GRADES := --grade '1.06 GHz' tle_part tle_top --grade '1.2 GHz' tle_part_1200 tle_top_1200

.PHONY: power-breakdown power-breakdown-fails

power-breakdown: | $(CHECKS_LOGS)
	$(call run_check,power_breakdown,$(call power_breakdown,$(POWER_RUNS),$(POWER_GRADES)),POWER BREAKDOWN PASS)

# seen to fail on copies of the 1.06 GHz tables: one SRAM of the partition
# given another milliwatt, and a line that cannot be read in the top's
POWER_FAULTS := $(IDLE_DIR)/faults/breakdown

power-breakdown-fails: | $(CHECKS_LOGS)
	rm -rf $(POWER_FAULTS)
	for config in tle_part tle_top; do \
	  mkdir -p $(POWER_FAULTS)/raised/$$config/power $(POWER_FAULTS)/unparsed/$$config/power && \
	  cp $(POWER_RUNS)/$$config/report.json $(POWER_FAULTS)/raised/$$config/ && \
	  cp $(POWER_RUNS)/$$config/report.json $(POWER_FAULTS)/unparsed/$$config/ && \
	  cp $(POWER_RUNS)/$$config/power/instances.tsv $(POWER_FAULTS)/unparsed/$$config/power/ || exit 1; \
	done
	awk 'BEGIN { FS = OFS = "\t"; CONVFMT = "%.12g" } NR > 1 && $$2 ~ /^fakeram/ && !raised { $$3 += 0.001; $$6 += 0.001; raised = 1 } { print }' \
	  $(POWER_RUNS)/tle_part/power/instances.tsv > $(POWER_FAULTS)/raised/tle_part/power/instances.tsv
	cp $(POWER_RUNS)/tle_top/power/instances.tsv $(POWER_FAULTS)/raised/tle_top/power/
	echo 'u_spare_row	BUFx2_ASAP7_75t_L	0.0' >> $(POWER_FAULTS)/unparsed/tle_top/power/instances.tsv
	$(call expect_failure,power_fail_raised,$(call power_breakdown,$(POWER_FAULTS)/raised,--grade '1.06 GHz' tle_part tle_top), \
	  does not add up to the sign-off figure: partition)
	$(call expect_failure,power_fail_unparsed,$(call power_breakdown,$(POWER_FAULTS)/unparsed,--grade '1.06 GHz' tle_part tle_top), \
	  unparsed line)
