CHECKS := $(BUILD)/checks
RUN_CHECKS := $(ROOT)/scripts/run_checks.sh
EXPECT_FAILURE := $(ROOT)/scripts/expect_failure.sh
SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_GRADE := lock,design,bench

include $(ROOT)/tools/equiv.mk

TEST_CHECKS := \
  check-model \
  check-lock \
  check-function-part \
  check-function-top \
  check-grade-part \
  check-grade-top \
  check-flow-part \
  part-equiv \
  check-early-part \
  check-flow-top \
  check-early-top \
  check-floorplan-part \
  check-floorplan-top \
  proofs

FAULT_CHECKS := \
  fault-floorplan-macro \
  fault-floorplan-pin \
  fault-floorplan-chain \
  fault-floorplan-buffer-macro \
  fault-place-unmatched \
  fault-place-unconstrained \
  fault-place-macro \
  fault-place-supply \
  part-equiv-fault \
  fault-runner

.PHONY: test test-faults $(TEST_CHECKS) $(filter-out part-equiv%,$(FAULT_CHECKS))

test:
	@$(RUN_CHECKS) $(CHECKS)/logs $(foreach check,$(TEST_CHECKS) $(FAULT_CHECKS),$(check)='$(MAKE) --no-print-directory $(check)')

test-faults:
	@$(RUN_CHECKS) $(CHECKS)/fault_logs $(foreach check,$(FAULT_CHECKS),$(check)='$(MAKE) --no-print-directory $(check)')

check-model:
	$(MAKE) --no-print-directory model-test

# A sign-off run passes on exit 0 with a verdict as its last line.
define signoff_run
	signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) > $(2).log 2>&1; status=$$?; \
	  cat $(2).log; [ $$status -eq 0 ] && tail -n 1 $(2).log | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)'
endef

check-function-part:
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_part.toml --only $(SIGNOFF_FUNCTION),$(CHECKS)/signoff/part_function)

check-function-top:
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_top.toml --only $(SIGNOFF_FUNCTION),$(CHECKS)/signoff/top_function)

# every configuration against the lock
LOCK_CONFIGS := $(sort $(basename $(notdir $(filter-out %.limits.toml %_body.toml,$(wildcard $(ROOT)/signoff/*.toml)))))
LOCK_CHECKS := $(addprefix check-lock-,$(LOCK_CONFIGS))

.PHONY: $(LOCK_CHECKS)

check-lock: $(LOCK_CHECKS)

$(LOCK_CHECKS): check-lock-%:
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/$*.toml --only lock,$(CHECKS)/signoff/$*_lock)

# the 1.2 GHz grade's bench at its own clock
check-grade-part:
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_part_1200.toml --only $(SIGNOFF_GRADE),$(CHECKS)/signoff/part_grade)

check-grade-top:
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_top_1200.toml --only $(SIGNOFF_GRADE),$(CHECKS)/signoff/top_grade)

# The partition flow stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro and an unconnected supply.
check-flow-part:
	$(MAKE) --no-print-directory part-synth part-floorplan part-place

check-early-part: $(PART_BUILD)/placed.def
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_part.toml --early $<,$(CHECKS)/signoff/part_early)

# the top reads every corner's view of the partition
check-flow-top:
	$(MAKE) --no-print-directory part-views top-synth top-floorplan top-grid top-place

check-early-top: $(TOP_BUILD)/placed.def
	mkdir -p $(CHECKS)/signoff
	$(call signoff_run,signoff/tle_top.toml --early $<,$(CHECKS)/signoff/top_early)

# The partition is held to about the 52% that its outline starts from. The
# top's arm holds its placed cells at 63%, above the plan's 52%, because scan
# and repair added more than planned; it is held below 70% so that it stays
# routable. The keep-out is the halo that the taps leave.
util_min = $(if $(filter top,$(1)),45,48)
util_max = $(if $(filter top,$(1)),70,56)
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(if $(filter top,$(1)),$(PART_LEF))" \
  CHECK_SETTINGS=$(ROOT)/flow/$(1)/place.tcl CHECK_UTIL_MIN=$(util_min) CHECK_UTIL_MAX=$(util_max) CHECK_KEEPOUT=1.0 CHECK_CHAINS=1 \
  openroad -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

check-floorplan-part: $(PART_BUILD)/placed.def
	$(call floorplan_check,part,$<)

check-floorplan-top: $(TOP_BUILD)/placed.def $(PART_LEF)
	$(call floorplan_check,top,$<)

# damaged copies of the placed layouts, which the floorplan check must refuse
FAULT_DIR := $(CHECKS)/faults

define floorplan_fault
	mkdir -p $(FAULT_DIR)/floorplan_$(1)
	FAULT=$(1) FAULT_SOURCE=$(3) FAULT_TARGET=$(FAULT_DIR)/floorplan_$(1)/damaged.def \
	  FAULT_LEFS="$(if $(filter top,$(2)),$(PART_LEF))" \
	  openroad -exit -no_init $(ROOT)/tests/faults/damage_def.tcl > $(FAULT_DIR)/floorplan_$(1)/damage.log 2>&1
	$(EXPECT_FAILURE) '$(4)' env $(call floorplan_check,$(2),$(FAULT_DIR)/floorplan_$(1)/damaged.def)
endef

fault-floorplan-macro: $(PART_BUILD)/placed.def
	$(call floorplan_fault,macro_turned,part,$<,is in R0)

fault-floorplan-pin: $(PART_BUILD)/placed.def
	$(call floorplan_fault,pin_south,part,$<,pin key_data[0] on edge S)

fault-floorplan-chain: $(PART_BUILD)/placed.def
	$(call floorplan_fault,chain_cut,part,$<,FAIL: chain 3)

fault-floorplan-buffer-macro: $(TOP_BUILD)/placed.def $(PART_LEF)
	$(call floorplan_fault,buffer_macro_turned,top,$<,14 buffer macros in 6 pairs)

# The partition's placement stage on a damaged power grid database or on
# damaged constraints must stop with the flow's own message.
define place_fault
	rm -rf $(FAULT_DIR)/place_$(1)
	mkdir -p $(FAULT_DIR)/place_$(1)/reports
	cp $(PART_BUILD)/grid.odb $(PART_SDC) $(FAULT_DIR)/place_$(1)/
	cd $(FAULT_DIR)/place_$(1) && $(2) > damage.log 2>&1
	cd $(FAULT_DIR)/place_$(1) && $(EXPECT_FAILURE) '$(3)' env RESULTS_DIR=$(FAULT_DIR)/place_$(1) \
	  REPORTS_DIR=$(FAULT_DIR)/place_$(1)/reports SDC_FILE=$(FAULT_DIR)/place_$(1)/$(notdir $(PART_SDC)) $(PART_PLACE_RUN)
endef

damage_sdc = tclsh $(ROOT)/tests/faults/damage_sdc.tcl $(1) $(PART_SDC) $(notdir $(PART_SDC))
damage_grid = FAULT=$(1) RESULTS_DIR=$(FAULT_DIR)/place_$(1) $(PNR) $(ROOT)/tests/faults/damage_grid.tcl

fault-place-unmatched: $(PART_BUILD)/grid.odb
	$(call place_fault,unmatched,$(call damage_sdc,unmatched),constraint matches nothing)

fault-place-unconstrained: $(PART_BUILD)/grid.odb
	$(call place_fault,unconstrained,$(call damage_sdc,unconstrained),unconstrained endpoints or unclocked registers)

fault-place-macro: $(PART_BUILD)/grid.odb
	$(call place_fault,macro_turned,$(call damage_grid,macro_turned),is in R0)

fault-place-supply: $(PART_BUILD)/grid.odb
	$(call place_fault,supply_cut,$(call damage_grid,supply_cut),is not on a POWER net)

# the runner itself, on a failing step, on one past its time limit and on a
# pending row for a step that passes
fault-runner:
	mkdir -p $(FAULT_DIR)/runner
	$(EXPECT_FAILURE) '1 passed, 1 failed' $(RUN_CHECKS) $(FAULT_DIR)/runner good=true bad=false
	$(EXPECT_FAILURE) 'TIMED OUT' env CHECK_STEP_SECONDS=1 $(RUN_CHECKS) $(FAULT_DIR)/runner slow='sleep 30'
	echo 'good  listed although it passes' > $(FAULT_DIR)/runner/pending
	$(EXPECT_FAILURE) 'still lists it' env CHECK_PENDING=$(FAULT_DIR)/runner/pending $(RUN_CHECKS) $(FAULT_DIR)/runner good=true
