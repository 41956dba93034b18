EQUIV_DIR := $(BUILD)/equiv/part
EQUIV_FAULT_DIR := $(BUILD)/equiv/part_fault
EQUIV_LIBERTY = $(shell echo 'source $(FLOW_COMMON)/kit.tcl; puts [kit_liberty ss]' | tclsh)
EQUIV_LIBERTY_LIST = $(shell echo 'source $(FLOW_COMMON)/kit.tcl; puts [join [kit_liberty ss] {, }]' | tclsh)
EQUIV_NETLIST := openroad -exit -no_init $(ROOT)/scripts/netlist_from_def.tcl

.PHONY: part-equiv part-equiv-fault

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
part-equiv: $(PART_BUILD)/placed.def $(PART_BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth $(EQUIV_DIR)/logs
	cd $(EQUIV_DIR)/synth && EQUIV_STAGES=$(EQUIV_DIR)/in/stages SYNTH_TOP=tle_part SYNTH_RTL="$(PART_RTL)" \
	  SYNTH_SDC="$(PART_SDC)" SYNTH_NETLIST=$(EQUIV_DIR)/synth/synth.v \
	  gatesyn $(ROOT)/tools/equiv_synth.tcl > $(EQUIV_DIR)/logs/synth.log 2>&1
	cmp -s $(EQUIV_DIR)/synth/synth.v $(PART_BUILD)/synth.v \
	  || echo "note: the stages come from a netlist other than $(PART_BUILD)/synth.v, and guide the proof less"
	gatesyn ref --top tle_part $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/in/ref.v $(PART_RTL) > $(EQUIV_DIR)/logs/ref.log 2>&1
	! grep '^stop' $(EQUIV_DIR)/ref.findings
	NETLIST_DEF=$(PART_BUILD)/placed.def NETLIST_DROP_PORTS='scan_out*' NETLIST_OUT=$(EQUIV_DIR)/placed_cut.def \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/logs/ports.log 2>&1
	NETLIST_DEF=$(EQUIV_DIR)/placed_cut.def NETLIST_OUT=$(EQUIV_DIR)/in/net.v \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/logs/netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tle_part'"; \
	  echo "verilog_design2_top: 'tle_part'"; \
	  echo "liberty_files: [$(EQUIV_LIBERTY_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > logs/eqcheck.log 2>&1; \
	  status=$$?; tail -n 3 logs/eqcheck.log; exit $$status

# The same job on a copy of the netlist with one gate changed must end in
# exit 1, not equivalent.
part-equiv-fault:
	test -f $(EQUIV_DIR)/job.yaml || $(MAKE) --no-print-directory part-equiv
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/in
	cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(EQUIV_FAULT_DIR)/in/
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	tclsh $(ROOT)/tests/faults/damage_netlist.tcl $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v
	cd $$(realpath $(EQUIV_FAULT_DIR)) && $(EXPECT_FAILURE) 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV) --config job.yaml
