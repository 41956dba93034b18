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

# RTL against release 1.4's RTL
# The memories are read as their models, because a black box would hide a
# gated memory clock. Each side is read once as the reference and once as
# generic gates. The forward and backward jobs hold when every power-up of
# the gates acts as one of the reference, so together they make the two
# designs alike at their ports. The models hold their read data, which can
# hide a lost read edge at the ports, so the paired job also holds the
# registers one to one with each clock gate read as the enable of its
# registers. The release's files are named by the current lists.
RTL_EQUIV_RELEASE ?= cbda453
RTL_EQUIV_DIR := $(BUILD)/equiv/rtl
RTL_EQUIV_FAULT_DIR := $(BUILD)/equiv/rtl_fault
RTL_EQUIV_LIBERTY = $(shell echo 'source $(FLOW_COMMON)/kit.tcl; puts [lsearch -all -inline -not [kit_liberty ss] *fake*]' | tclsh)
RTL_EQUIV_LIBERTY_LIST = $(shell echo 'source $(FLOW_COMMON)/kit.tcl; puts [join [lsearch -all -inline -not [kit_liberty ss] *fake*] {, }]' | tclsh)
RTL_EQUIV_JOBS := forward backward paired

rtl_equiv_part_files = $(patsubst $(ROOT)/%,$(1)/%,$(PART_RTL)) $(1)/models/fakeram7_128x64.sv $(1)/models/fakeram_256x64.sv
rtl_equiv_top_files = $(patsubst $(ROOT)/%,$(1)/%,$(TOP_RTL)) $(1)/models/fakeregfile_64x64.sv
rtl_equiv_boxes = $(if $(filter top,$(1)),tle_part)

# $(1) level, $(2) job folder, $(3) side, $(4) source tree
define rtl_equiv_reference
	gatesyn ref --top tle_$(1) $(addprefix --lib ,$(RTL_EQUIV_LIBERTY)) $(addprefix --blackbox ,$(call rtl_equiv_boxes,$(1))) \
	  --findings $(2)/$(3).findings -o $(2)/in/$(3).v $(call rtl_equiv_$(1)_files,$(4)) > $(2)/logs/$(3)_ref.log 2>&1
	! grep '^stop' $(2)/$(3).findings
endef

define rtl_equiv_gates
	EQUIV_TOP=tle_$(1) EQUIV_BLACKBOX="$(call rtl_equiv_boxes,$(1))" EQUIV_RTL="$(call rtl_equiv_$(1)_files,$(4))" \
	  EQUIV_GATES=$(2)/in/$(3).gates.v gatesyn $(ROOT)/tools/equiv_gates.tcl > $(2)/logs/$(3)_gates.log 2>&1
endef

# $(1) level, $(2) job folder, $(3) job, $(4) reference side, $(5) netlist side
define rtl_equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(4).v', 'in/$(4).v.boxes']"; \
	  echo "  - ['in/$(5).gates.v', 'in/$(4).v.boxes']"; \
	  echo "verilog_design1_top: 'tle_$(1)'"; \
	  echo "verilog_design2_top: 'tle_$(1)'"; \
	  echo "liberty_files: [$(RTL_EQUIV_LIBERTY_LIST)]"; \
	  $(if $(filter paired,$(3)),echo "mode: strict"; echo "clock_gates: as_enables",echo "mode: replace"); \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: '$(3).json'"; \
	} > $(2)/$(3).yaml
endef

.PHONY: rtl-equiv rtl-equiv-part rtl-equiv-top rtl-equiv-fault rtl-equiv-paired-fault

rtl-equiv: rtl-equiv-part rtl-equiv-top

# scan_en and test_mode stay free, because the RTL has no chains and the test
# enable opens the old and the new gates alike
rtl-equiv-part rtl-equiv-top: rtl-equiv-%:
	rm -rf $(RTL_EQUIV_DIR)/$*
	mkdir -p $(RTL_EQUIV_DIR)/$*/in $(RTL_EQUIV_DIR)/$*/logs $(RTL_EQUIV_DIR)/$*/release
	git -C $(ROOT) archive $(RTL_EQUIV_RELEASE) rtl models | tar -x -C $(RTL_EQUIV_DIR)/$*/release
	$(call rtl_equiv_reference,$*,$(RTL_EQUIV_DIR)/$*,release,$(RTL_EQUIV_DIR)/$*/release)
	$(call rtl_equiv_reference,$*,$(RTL_EQUIV_DIR)/$*,current,$(ROOT))
	$(call rtl_equiv_gates,$*,$(RTL_EQUIV_DIR)/$*,release,$(RTL_EQUIV_DIR)/$*/release)
	$(call rtl_equiv_gates,$*,$(RTL_EQUIV_DIR)/$*,current,$(ROOT))
	$(call rtl_equiv_job,$*,$(RTL_EQUIV_DIR)/$*,forward,release,current)
	$(call rtl_equiv_job,$*,$(RTL_EQUIV_DIR)/$*,backward,current,release)
	$(call rtl_equiv_job,$*,$(RTL_EQUIV_DIR)/$*,paired,release,current)
	cd $$(realpath $(RTL_EQUIV_DIR)/$*) || exit 1; status=0; \
	  for job in $(RTL_EQUIV_JOBS); do \
	    start=$$(date +%s); \
	    $(EQUIV) --config $$job.yaml > logs/$$job.log 2>&1; code=$$?; \
	    [ $$code -eq 0 ] || status=1; \
	    verdict=$$(grep -h 'Verdict:' logs/$$job.log | sed 's/.*Verdict: //'); \
	    echo "$* $$job, exit $$code in $$(( $$(date +%s) - start )) s: $${verdict:-no verdict}"; \
	  done; \
	  exit $$status

# $(1) level, $(2) job, $(3) fault, $(4) damaged file, $(5) expected message
define rtl_equiv_fault
	test -f $(RTL_EQUIV_DIR)/$(1)/$(2).yaml || $(MAKE) --no-print-directory rtl-equiv-$(1)
	rm -rf $(RTL_EQUIV_FAULT_DIR)/$(3)
	mkdir -p $(RTL_EQUIV_FAULT_DIR)/$(3)/tree $(RTL_EQUIV_FAULT_DIR)/$(3)/in $(RTL_EQUIV_FAULT_DIR)/$(3)/logs
	cp -r $(ROOT)/rtl $(ROOT)/models $(RTL_EQUIV_FAULT_DIR)/$(3)/tree/
	tclsh $(ROOT)/tests/faults/damage_rtl.tcl $(3) $(ROOT)/rtl/$(4) $(RTL_EQUIV_FAULT_DIR)/$(3)/tree/rtl/$(4)
	$(call rtl_equiv_gates,$(1),$(RTL_EQUIV_FAULT_DIR)/$(3),current,$(RTL_EQUIV_FAULT_DIR)/$(3)/tree)
	cp $(RTL_EQUIV_DIR)/$(1)/in/release.v $(RTL_EQUIV_DIR)/$(1)/in/release.v.boxes $(RTL_EQUIV_FAULT_DIR)/$(3)/in/
	cp $(RTL_EQUIV_DIR)/$(1)/$(2).yaml $(RTL_EQUIV_FAULT_DIR)/$(3)/
	cd $$(realpath $(RTL_EQUIV_FAULT_DIR)/$(3)) && $(EXPECT_FAILURE) '$(5)' $(EQUIV) --config $(2).yaml
endef

# the forward top job, with the egress fetches missing their read edge
rtl-equiv-fault:
	$(call rtl_equiv_fault,top,forward,refetch_only,tle_top_egress.sv,Verdict: NOT-EQUIVALENT (exit 1))

# The paired partition job, with the SRAM levels' reads missing their edge.
# It ends undecided (exit 2), naming the read registers that differ, since
# the clock gates that it reads as enables have no partner of their own.
rtl-equiv-paired-fault:
	$(call rtl_equiv_fault,part,paired,write_only,tle_part_sram_level.sv,data differs$(comma) with registers that no name pairs)
