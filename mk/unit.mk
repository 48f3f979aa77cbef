# Unit benches in Verilator, each built against the whole RTL with its own top

UNIT_BUILD := build/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_RTL := rtl/common/trumpeter_pkg.sv rtl/common/clock_gate.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
	$(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
UNIT_SUPPORT := $(wildcard tb/models/*.sv) tb/reg_port_host.sv

.PHONY: unit

$(UNIT_BUILD)/%/bench: tests/unit/%.sv $(UNIT_RTL) $(UNIT_SUPPORT)
	@mkdir -p $(@D)
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --top-module $* -Mdir $(@D)/obj -o ../bench $(UNIT_SUPPORT) $(UNIT_RTL) $< > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_BUILD)/$(bench)/bench)
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  $(UNIT_BUILD)/$$bench/bench > $(UNIT_BUILD)/$$bench/run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(UNIT_BUILD)/$$bench/run.log | grep -v '^$$' | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) failed="$$failed $$bench"; verdict="BENCH FAIL";; esac; \
	  printf '%-20s %s\n' $$bench "$$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
