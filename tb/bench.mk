BENCH_DIR := $(BUILD)/bench
BENCH_TOP := tle_top_tb
BENCH_RTL := rtl/tle_pkg.sv $(filter-out rtl/tle_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard models/*.sv)) models/kit/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/tle_top_tb.sv
BENCH_DATA := tests/cases/tree_signed.hex tests/cases/tree_signed_b.hex tests/cases/lookups_signed.hex
BENCH_CLK_NS := 0.943

# one word a run, its plusargs joined by commas; ring_reset keeps the 10 ns ring clock
BENCH_RUNS := \
	test=workload,ring_period_ns=1 \
	test=repeat,ring_period_ns=1 \
	test=latency,ring_period_ns=1 \
	test=backpressure,ring_period_ns=1.5 \
	test=misses,ring_period_ns=1 \
	test=compare,ring_period_ns=1 \
	test=signed,ring_period_ns=1 \
	test=idle_keys,ring_period_ns=1.5 \
	test=load_busy,ring_period_ns=2 \
	test=drain,ring_period_ns=2 \
	test=core_reset,ring_period_ns=1.2 \
	test=ring_reset

BENCH_LOGS := $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/logs/$(run).log)
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

comma := ,
bench_args = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_CLK_NS)

# a run passes when its last line before the simulator's own closing lines is BENCH PASS
define bench_summary
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(1)/$$run.log; \
		last=$$(grep -v '^run seconds\|^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
			result=PASS; \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-42s %s %6s  %s\n' $$run $$result "$$(sed -n 's/^run seconds //p' $$log)" \
			"$$(grep '^FIGURE' $$log | grep -v window | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }
endef

.PHONY: bench bench-build bench-sim model-test FORCE

$(BENCH_BIN): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

$(BENCH_DIR)/logs/%.log: $(BENCH_BIN) $(BENCH_DATA) FORCE
	mkdir -p $(BENCH_DIR)/logs
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $(call bench_args,$*) > $@.tmp 2>&1; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "run seconds %.1f\n", end - start }' >> $@.tmp; \
	mv $@.tmp $@

FORCE:

bench: $(BENCH_LOGS)
	$(call bench_summary,$(BENCH_DIR)/logs)

# the same runs in the event-driven simulator, with four-state values
bench-sim: $(BENCH_FILES) $(BENCH_DATA)
	mkdir -p $(BENCH_DIR)/sim
	@for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(SIM_RUN) $(BENCH_FILES) $$(echo +$$run | sed "s/,/ +/g") +period_ns=$(BENCH_CLK_NS) > $(BENCH_DIR)/sim/$$run.log 2>&1 \
			|| echo "simulator exit status $$?" >> $(BENCH_DIR)/sim/$$run.log; \
		awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "run seconds %.1f\n", end - start }' \
			>> $(BENCH_DIR)/sim/$$run.log; \
	done
	$(call bench_summary,$(BENCH_DIR)/sim)

MODEL_LOOP ?= 6

model-test:
	python3 model/tle_model.py check
	python3 model/credit_model.py --check --loop $(MODEL_LOOP)
