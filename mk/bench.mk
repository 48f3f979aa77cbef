# Testbench runs in Verilator

BENCH_BUILD := build/bench
BENCH_PERIOD_NS := 1.25
BENCH_JOBS ?= 2
BENCH_RUNS := workload dyn_load idle two_tiles reset_core reset_rp reg_port streams ordering refill bist bist_fault exchange
TILE_BENCH_RUNS := alu memory fpu_arith fpu_misc fpu_divsqrt network fault

# Plusargs of a run beyond its name. bist_fault gives every SRAM model a stuck bit (each
# wrapper's name ends in _bank), so a collar that never reports a fault fails the run.
BENCH_ARGS_bist_fault := +sram_stuck=_bank

# Sources come from the design files, so these runs build what sign-off builds; their patterns
# are expanded in the order given, which keeps the package first
design_field = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))" 2>/dev/null)

ARRAY_RTL ?= $(wildcard $(call design_field,designs/array_top.json,d['files']))
ARRAY_INC ?= $(call design_field,designs/array_top.json,d.get('inc') or [])
TILE_RTL ?= $(wildcard $(call design_field,designs/tile.json,d['files']))
TILE_INC ?= $(call design_field,designs/tile.json,d.get('inc') or [])

# Cell and SRAM models stand in for the kit's
BENCH_MODELS := $(wildcard tb/models/*.sv)
ARRAY_BENCH_FILES := tb/edge_link.sv tb/reg_port_host.sv tb/array_tb.sv
TILE_BENCH_FILES := tb/edge_link.sv tb/tile_tb.sv

VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS)

# The SRAM models' stuck-bit hook, which bist_fault uses, is built only for the project's own runs
FAULT_HOOK := +define+SRAM_FAULT_HOOK

# Runs each named run, prints its verdict and time, and fails if any run failed; a run passes
# when its last line is BENCH PASS and the simulator exits cleanly (no failed assertion)
define run_bench
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=""; \
	for run in $(2); do \
	  log=$(BENCH_BUILD)/logs/$(3)$$run.log; \
	  begin=$$(date +%s.%N); \
	  args=""; $(foreach run,$(2),$(if $(BENCH_ARGS_$(run)),[ $$run = $(run) ] && args='$(BENCH_ARGS_$(run))';)) \
	  $(1) +test=$$run $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	  [ $$status -eq 0 ] || verdict="exit $$status"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed="$$failed $$run"; verdict="BENCH FAIL";; esac; \
	  printf '%-12s %-11s %6.2f s\n' $$run "$$verdict" $$(awk "BEGIN { print $$end - $$begin }"); \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

$(BENCH_BUILD)/array_tb/Varray_tb: $(ARRAY_RTL) $(BENCH_MODELS) $(ARRAY_BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATE) $(FAULT_HOOK) --top-module array_tb $(addprefix -I,$(ARRAY_INC)) $(BENCH_MODELS) $(ARRAY_RTL) \
	  $(ARRAY_BENCH_FILES) -Mdir $(BENCH_BUILD)/array_tb -o Varray_tb > $(BENCH_BUILD)/array_tb.build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/array_tb.build.log; exit 1; }

$(BENCH_BUILD)/tile_tb/Vtile_tb: $(TILE_RTL) $(BENCH_MODELS) $(TILE_BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATE) --top-module tile_tb $(addprefix -I,$(TILE_INC)) $(BENCH_MODELS) $(TILE_RTL) \
	  $(TILE_BENCH_FILES) -Mdir $(BENCH_BUILD)/tile_tb -o Vtile_tb > $(BENCH_BUILD)/tile_tb.build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/tile_tb.build.log; exit 1; }

.PHONY: bench bench-run tile-bench tile-bench-run

# Every run of the array bench
bench: $(BENCH_BUILD)/array_tb/Varray_tb
	$(call run_bench,$<,$(BENCH_RUNS),)

# One run: make bench-run RUN=reg_port
bench-run: $(BENCH_BUILD)/array_tb/Varray_tb
	$(call run_bench,$<,$(RUN),)

tile-bench: $(BENCH_BUILD)/tile_tb/Vtile_tb
	$(call run_bench,$<,$(TILE_BENCH_RUNS),tile_)

tile-bench-run: $(BENCH_BUILD)/tile_tb/Vtile_tb
	$(call run_bench,$<,$(RUN),tile_)
