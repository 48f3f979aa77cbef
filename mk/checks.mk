# The project's own checks of the targets that sign-off does not measure: scan
# shift, SLVT share, clock insertion and skew, and the power ratios. Each prints
# one verdict line and fails on a miss, a missing input or a report it can't read.

CHECK_BUILD := build/checks
CHECK_LIBS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; puts $$slow_libs')
STA := sta -no_splash -threads $(THREADS) -exit

# Level folders that the checks read, and the stage whose netlist they take.
# A routed tile from another folder can be named on the command line.
CHECK_TILE ?= build/tile
CHECK_TOP ?= build/array_top
CHECK_STAGE ?= place

.PHONY: checks checks-test check-scan check-scan-top check-scan-test check-slvt check-slvt-top check-slvt-test \
	check-clock check-clock-top check-clock-test

checks: check-scan check-slvt check-clock
checks-test: check-scan-test check-slvt-test check-clock-test

# A test passes only when the check exits 1 with the expected reason, so that
# a check that stops for any other cause is not taken for a refusal.
# $(1) test, $(2) log, $(3) the reason's text.
refused = status=$$?; grep -h -e "FAIL" -e "$(3)" $(2) | sort -u; \
	if [ $$status -eq 1 ] && grep -q -F "$(3)" $(2); then echo "$(1): refused as it should be"; \
	else echo "$(1): FAIL not refused for the expected reason (exit $$status), see $(2)"; exit 1; fi

build/tile/place.v: build/tile/place.odb
build/tile/final.v build/tile/final.spef: build/tile/final.def

# ---------------------------------------------------------------- scan shift

# In shift mode both clocks run in phase, scan_en and scan_mode are high and
# the resets are off
SCAN_HOLD := scan_en=1 scan_mode=1 rst_n=1
SCAN_HOLD_TOP := $(SCAN_HOLD) rp_rst_n=1 bist_mode=0

scan_shift = python3 scripts/scan_shift.py $(foreach netlist,$(2),--netlist $(netlist)) --top $(1) --stitch-log $(3) \
		$(foreach clock,$(4),--clock $(clock)) $(foreach hold,$(5),--hold $(hold)) \
		$(foreach lib,$(CHECK_LIBS),--liberty $(lib)) $(foreach model,$(7),--model $(model)) --threads $(THREADS) --build $(6)

check-scan: $(CHECK_TILE)/$(CHECK_STAGE).v
	@$(call scan_shift,tile,$<,$(CHECK_TILE)/logs/place.log,clk,$(SCAN_HOLD),$(CHECK_BUILD)/scan/tile_$(CHECK_STAGE))

# The top with every tile as its own netlist, and the bench's SRAM models
check-scan-top: $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_STAGE).v
	@$(call scan_shift,array_top,$^,$(CHECK_TOP)/logs/place.log,clk rp_clk,$(SCAN_HOLD_TOP),$(CHECK_BUILD)/scan/array_top_$(CHECK_STAGE),tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv)

# Two chains of three flops, the second inverted once more at its output
check-scan-test:
	@mkdir -p $(CHECK_BUILD)
	@$(call scan_shift,scan_case,tests/cases/scan_chain_inverted.v,tests/cases/scan_chain_inverted_stitch.log,clk,scan_en=1,$(CHECK_BUILD)/scan/test) \
		> $(CHECK_BUILD)/scan_test.log 2>&1; $(call refused,check-scan-test,$(CHECK_BUILD)/scan_test.log,chain 1 of 3 flops comes out true)

# ---------------------------------------------------------------- SLVT share

check-slvt: $(CHECK_TILE)/$(CHECK_STAGE).v
	@python3 scripts/slvt_share.py $(CHECK_TILE)/$(CHECK_STAGE).def

check-slvt-top: $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_STAGE).v
	@python3 scripts/slvt_share.py $(CHECK_TOP)/$(CHECK_STAGE).def --block tile=$(CHECK_TILE)/$(CHECK_STAGE).def \
		--macro fakeram_256x64 --macro fakeram_256x128

# Ten cells, three of them SLVT
check-slvt-test:
	@mkdir -p $(CHECK_BUILD)
	@python3 scripts/slvt_share.py tests/cases/slvt_over_limit.def > $(CHECK_BUILD)/slvt_test.log 2>&1; \
		$(call refused,check-slvt-test,$(CHECK_BUILD)/slvt_test.log,FAIL 30.00% SLVT)

# ---------------------------------------------------------------- clock insertion and skew

# Routed netlists and parasitics, one corner a session. The top is timed flat,
# with each tile's own netlist and parasitics.
CLOCK_CORNERS := slow fast

# $(1) level, $(2) corner, $(3) netlist, $(4) parasitics, $(5) SDC, and at the
# top $(6) and $(7) the tile's netlist and parasitics
check_clock = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(3) CHECK_SPEF=$(4) CHECK_SDC=$(5) \
	CHECK_BLOCK_NETLIST=$(6) CHECK_BLOCK_SPEF=$(7) $(STA) flow/check_clock.tcl > $(CHECK_BUILD)/clock/$(1)_$(2).log 2>&1; \
	grep "^check-clock" $(CHECK_BUILD)/clock/$(1)_$(2).log || echo "check-clock: FAIL no verdict in $(CHECK_BUILD)/clock/$(1)_$(2).log"

check-clock: $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(call check_clock,tile,$$corner,$(CHECK_TILE)/final.v,$(CHECK_TILE)/final.spef,constraints/tile_func.sdc); \
		grep -q "^check-clock: PASS" $(CHECK_BUILD)/clock/tile_$$corner.log || status=1; \
	done; exit $$status

check-clock-top: $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(call check_clock,array_top,$$corner,$(CHECK_TOP)/final.v,$(CHECK_TOP)/final.spef,constraints/array_top_func.sdc,$(CHECK_TILE)/final.v,$(CHECK_TILE)/final.spef); \
		grep -q "^check-clock: PASS" $(CHECK_BUILD)/clock/array_top_$$corner.log || status=1; \
	done; exit $$status

# A flop behind twelve delay cells and one straight on the clock pin
check-clock-test:
	@mkdir -p $(CHECK_BUILD)/clock
	@CHECK_LEVEL=tile CHECK_CORNER=slow CHECK_NETLIST=tests/cases/clock_tree_too_deep.v CHECK_SPEF=none \
		CHECK_SDC=tests/cases/clock_tree_too_deep.sdc $(STA) flow/check_clock.tcl > $(CHECK_BUILD)/clock/test.log 2>&1; \
		$(call refused,check-clock-test,$(CHECK_BUILD)/clock/test.log,FAIL latency)
