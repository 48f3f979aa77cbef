# Four-state runs of the benches in poppy; mk/bench.mk gives the source lists and runs

POPPY_THREADS ?= 2
POPPY = poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS)
POPPY_SEED ?= 1
POPPY_BUILD := $(BENCH_BUILD)/poppy

# File lists in the order Verilator takes them
$(POPPY_BUILD)/array.f: $(ARRAY_RTL) $(BENCH_MODELS) $(ARRAY_BENCH_FILES) tb/array_xcheck_tb.sv
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' $(FAULT_HOOK) $(addprefix +incdir+,$(ARRAY_INC)) $(BENCH_MODELS) $(ARRAY_RTL) > $@

$(POPPY_BUILD)/tile.f: $(TILE_RTL) $(BENCH_MODELS) $(TILE_BENCH_FILES)
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' $(addprefix +incdir+,$(TILE_INC)) $(BENCH_MODELS) $(TILE_RTL) $(TILE_BENCH_FILES) > $@

.PHONY: poppy-bench poppy-bench-run poppy-tile-bench xcheck

# Every run of the array bench in four states
poppy-bench: $(POPPY_BUILD)/array.f
	$(call run_bench,$(POPPY) -f $< $(ARRAY_BENCH_FILES) --top array_tb --seed $(POPPY_SEED),$(BENCH_RUNS),poppy_)

poppy-bench-run: $(POPPY_BUILD)/array.f
	$(call run_bench,$(POPPY) -f $< $(ARRAY_BENCH_FILES) --top array_tb --seed $(POPPY_SEED),$(RUN),poppy_)

poppy-tile-bench: $(POPPY_BUILD)/tile.f
	$(call run_bench,$(POPPY) -f $< --top tile_tb --seed $(POPPY_SEED),$(TILE_BENCH_RUNS),poppy_tile_)

# No control output of array_top unknown after reset, from an all-X start. The verdict is the
# bench's own line: the design's assertions are judged by the bench runs, not here.
xcheck: $(POPPY_BUILD)/array.f
	@mkdir -p $(BENCH_BUILD)/logs
	-@$(POPPY) -f $< tb/reg_port_host.sv tb/array_xcheck_tb.sv --top array_xcheck_tb --seed $(POPPY_SEED) \
	  > $(BENCH_BUILD)/logs/xcheck.log 2>&1
	@grep -E '^XCHECK|unknown' $(BENCH_BUILD)/logs/xcheck.log | head -n 20
	@grep -q '^XCHECK PASS' $(BENCH_BUILD)/logs/xcheck.log

# Netlist runs of the project's checks, in four states from an all-X start with the cells'
# timing off. The check's script fills in {files}, a file list, and {top}, then adds plusargs.
NETLIST_SIM = poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) -nospecify --seed $(POPPY_SEED) -f {files} --top {top}
