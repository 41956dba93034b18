PROOFS_DIR := $(BUILD)/proofs
PROOFS := egress_credit_reset flop_node_write

PROOF_SOURCES := $(ROOT)/rtl/tle_pkg.sv $(filter-out $(ROOT)/rtl/tle_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
	$(ROOT)/models/fakeram7_128x64.sv $(ROOT)/models/fakeram_256x64.sv $(ROOT)/models/kit/ICGx1_ASAP7_75t_L.sv

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Every task must end as it expects: a proof proved, a cover reached, a bad
# input failed. A timeout or an undecided engine ends the run with an error.
$(addprefix proof-,$(PROOFS)): proof-%:
	mkdir -p $(PROOFS_DIR)/$*
	printf '%s\n' $(PROOF_SOURCES) $(ROOT)/tests/proofs/$*.sv > $(PROOFS_DIR)/$*/files.f
	cd $(PROOFS_DIR)/$* && PROOFS_SOURCE=$(ROOT)/tests/proofs sby -f -j 2 --prefix $* $(ROOT)/tests/proofs/$*.sby > sby.log 2>&1; \
	  status=$$?; grep -h 'DONE\|summary: engine\|failed assertion\|reached cover' sby.log; \
	  [ $$status -eq 0 ] || { echo "$*: proofs did not end as expected (sby exit $$status)"; exit 1; }
