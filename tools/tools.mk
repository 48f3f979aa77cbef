# Tool commands of the flow. The Makefile reaches every tool through these names.

THREADS ?= 4

# Synthesis
SYNTHESIZE = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS)

# The summary lines of a synthesis log: cells, area and the estimated slack
SYNTH_SUMMARY = grep -h -E "^Note: \[FLOW-040\]" $(1) || true

# Place and route, one Tcl script a stage, and the tool's own settings that
# the array top's stages source
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
export LAYOUT_SETTINGS := tools/layout_top.tcl

# Equivalence of a netlist against the RTL
EQUIVALENCE = eqcheck

# Equivalence of a layout's netlist with the RTL: $(1) level, $(2) RTL files,
# $(3) netlist. The checker refuses paths through a link and inputs in its own
# folder, so it runs in the build folder's real path with its inputs in in/.
# Scan outputs leave both sides, and scan_en is held low.
EQUIVALENCE_LIBS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; puts $$slow_libs')
define EQUIVALENCE_JOB
	set -e; \
	folder=$$(realpath build)/$(1)/eq; rm -rf $$folder; mkdir -p $$folder/in; \
	$(SYNTH_REFERENCE) --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out -o $$folder/in/ref.v --findings $$folder/findings.txt $(2) \
		> $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; exit 1; }; \
	sed -e '/^    scan_out,$$/d' -e 's/^    scan_out);$$/    );/' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
		$(3) > $$folder/in/net.v; \
	cp -r build/$(1)/synth_hints $$folder/in/hints; \
	touch $$folder/in/ref.v.boxes; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(echo $(EQUIVALENCE_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$folder/job.yaml; \
	echo "equivalence: $(3) against the RTL"; \
	cd $$folder; status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 run.log; exit $$status
endef
