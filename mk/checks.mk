# The project's own checks of the targets that sign-off does not measure: scan
# shift, memory BIST and unknown control outputs on the netlists, SLVT share,
# clock insertion and skew, the power ratios, the full-load power for the drop
# limits and the top's flat timing. Each prints one verdict line and fails on a
# miss, a missing input or a report it can't read.

CHECK_BUILD := build/checks
CHECK_LIBS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; puts $$slow_libs')

# Level folders that the checks read, and the stage whose netlist they take.
# A routed tile from another folder can be named on the command line.
CHECK_TILE ?= build/tile
CHECK_TOP ?= build/array_top
CHECK_STAGE ?= place

.PHONY: checks checks-test check-scan check-scan-top check-scan-test check-bist check-bist-test check-xprop \
	check-xprop-test check-slvt check-slvt-top check-slvt-test check-clock check-clock-top check-clock-test \
	flat-timing flat-timing-test check-pin-match check-pin-match-test

CHECKS := check-scan check-bist check-xprop check-slvt check-clock check-power check-pin-match
checks: $(CHECKS)
checks-test: check-scan-test check-bist-test check-xprop-test check-slvt-test check-clock-test check-power-test \
	flat-timing-test check-full-load-test check-pin-match-test

# A test passes only when the check exits 1 with the expected reason, so that
# a check that stops for any other cause is not taken for a refusal.
# $(1) test, $(2) log, $(3) the reason's text.
refused = status=$$?; grep -h -e "FAIL" -e "$(3)" $(2) | sort -u; \
	if [ $$status -eq 1 ] && grep -q -F "$(3)" $(2); then echo "$(1): refused as it should be"; \
	else echo "$(1): FAIL not refused for the expected reason (exit $$status), see $(2)"; exit 1; fi

build/tile/place.v: build/tile/place.odb
build/tile/final.v build/tile/final.spef: build/tile/final.def
build/array_top/place.v: build/array_top/place.odb
build/array_top/final.v build/array_top/final.spef: build/array_top/final.def

# ---------------------------------------------------------------- scan shift

# In shift mode both clocks run in phase, scan_en and scan_mode are high and
# the resets are off
SCAN_HOLD := scan_en=1 scan_mode=1 rst_n=1
SCAN_HOLD_TOP := $(SCAN_HOLD) rp_rst_n=1 bist_mode=0

# The chain lengths to expect are those that the stitch printed at placement
STITCH_LOG ?= $(CHECK_TILE)/logs/place.log
STITCH_LOG_TOP ?= $(CHECK_TOP)/logs/place.log

scan_shift = python3 scripts/scan_shift.py $(foreach netlist,$(2),--netlist $(netlist)) --top $(1) --stitch-log $(3) \
		$(foreach clock,$(4),--clock $(clock)) $(foreach hold,$(5),--hold $(hold)) \
		$(foreach lib,$(CHECK_LIBS),--liberty $(lib)) $(foreach model,$(7),--model $(model)) --threads $(THREADS) --build $(6)

check-scan: $(CHECK_TILE)/$(CHECK_STAGE).v
	@$(call scan_shift,tile,$<,$(STITCH_LOG),clk,$(SCAN_HOLD),$(CHECK_BUILD)/scan/tile_$(CHECK_STAGE))

# The top with every tile as its own netlist, and the bench's SRAM models
check-scan-top: $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_STAGE).v
	@$(call scan_shift,array_top,$^,$(STITCH_LOG_TOP),clk rp_clk,$(SCAN_HOLD_TOP),$(CHECK_BUILD)/scan/array_top_$(CHECK_STAGE),tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv)

# Two chains of three flops, the second inverted once more at its output
check-scan-test:
	@mkdir -p $(CHECK_BUILD)
	@$(call scan_shift,scan_case,tests/cases/scan_chain_inverted.v,tests/cases/scan_chain_inverted_stitch.log,clk,scan_en=1,$(CHECK_BUILD)/scan/test) \
		> $(CHECK_BUILD)/scan_test.log 2>&1; $(call refused,check-scan-test,$(CHECK_BUILD)/scan_test.log,chain 1 of 3 flops comes out true)

# ---------------------------------------------------------------- netlist runs

# The tile's netlist may come from another stage than the top's, such as the
# routed tile under the synthesized top
CHECK_TILE_STAGE ?= $(CHECK_STAGE)

# The kit has cell models for RVT alone. The LVT and SLVT cells are the same
# models under their own names, and the table primitives, which several files
# repeat, are kept once.
KIT_CELL_FILES := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)) $(wildcard $(KIT)/verilog/stdcell/empty.v)
NETLIST_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v

$(NETLIST_CELLS): $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	@[ -n "$(filter %INVBUF_RVT_TT_201020.v,$^)" ] && [ -n "$(filter %empty.v,$^)" ] \
		|| { echo "netlist cells: FAIL no cell models in $(KIT)/verilog/stdcell"; exit 1; }
	@{ sed -n '/^primitive/,/^endprimitive/p' $(filter %INVBUF_RVT_TT_201020.v,$^); \
		for vt in R L SL; do sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done; } > $@.new
	@mv $@.new $@

# ---------------------------------------------------------------- memory BIST

# The array bench's bist and bist_fault runs on the top's netlist, with each
# tile as its own netlist and the bench's SRAM models. The fault run gives one
# SRAM a stuck bit and expects that SRAM alone in the fail map.
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
BIST_FAULT_SRAM := g_bank[5].u_data_bank
BIST_FAULT_MODELS ?= $(SRAM_MODELS)

bist_netlist = python3 scripts/bist_netlist.py --netlist $(1) --netlist $(2) --cells $(NETLIST_CELLS) \
	$(foreach model,$(SRAM_MODELS),--model $(model)) $(foreach model,$(3),--fault-model $(model)) \
	--stuck '$(BIST_FAULT_SRAM)' --package rtl/common/trumpeter_pkg.sv $(foreach file,$(ARRAY_BENCH_FILES),--bench $(file)) \
	--period-ns $(BENCH_PERIOD_NS) --simulator '$(NETLIST_SIM)' --build $(4)

check-bist: $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_TILE_STAGE).v $(NETLIST_CELLS)
	@$(call bist_netlist,$(CHECK_TOP)/$(CHECK_STAGE).v,$(CHECK_TILE)/$(CHECK_TILE_STAGE).v,$(BIST_FAULT_MODELS),$(CHECK_BUILD)/bist/$(CHECK_STAGE)_$(CHECK_TILE_STAGE))

# The fault run on SRAM models without the stuck-bit hook, on the synthesized
# netlists
check-bist-test: $(CHECK_TOP)/synth.v $(CHECK_TILE)/synth.v $(NETLIST_CELLS)
	@mkdir -p $(CHECK_BUILD)
	@$(call bist_netlist,$(CHECK_TOP)/synth.v,$(CHECK_TILE)/synth.v,$(wildcard tests/cases/sram_no_fault/*.sv),$(CHECK_BUILD)/bist/test) \
		> $(CHECK_BUILD)/bist_test.log 2>&1; \
		$(call refused,check-bist-test,$(CHECK_BUILD)/bist_test.log,ERROR bist_fail 0 with fail map 0000100000)

# ---------------------------------------------------------------- unknown control outputs

# Each level's netlist from an all-X start through reset, with its inputs idle.
# rp_clk runs within 1% of 10 ns, so its edges slide across every phase of clk.
XPROP_CLOCKS_TOP := clk=$(BENCH_PERIOD_NS) rp_clk=9.974

# $(1) top, $(2) netlists, $(3) clocks, $(4) resets, $(5) macro models, $(6) build folder
xprop = python3 scripts/xprop.py $(foreach netlist,$(2),--netlist $(netlist)) --top $(1) \
	$(foreach clock,$(3),--clock $(clock)) $(foreach reset,$(4),--reset $(reset)) --cells $(NETLIST_CELLS) \
	$(foreach model,$(5),--model $(model)) --simulator '$(NETLIST_SIM)' --build $(6)

check-xprop: $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_TILE_STAGE).v $(NETLIST_CELLS)
	@status=0; \
	$(call xprop,tile,$(CHECK_TILE)/$(CHECK_TILE_STAGE).v,clk=$(BENCH_PERIOD_NS),rst_n,,$(CHECK_BUILD)/xprop/tile_$(CHECK_TILE_STAGE)) \
		|| status=1; \
	$(call xprop,array_top,$(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_TILE)/$(CHECK_TILE_STAGE).v,$(XPROP_CLOCKS_TOP),rst_n rp_rst_n,$(SRAM_MODELS),$(CHECK_BUILD)/xprop/array_top_$(CHECK_STAGE)_$(CHECK_TILE_STAGE)) \
		|| status=1; \
	exit $$status

# A link end whose valid flop has no reset
check-xprop-test: $(NETLIST_CELLS)
	@mkdir -p $(CHECK_BUILD)
	@$(call xprop,xprop_case,tests/cases/xprop_unreset_valid.v,clk=$(BENCH_PERIOD_NS),rst_n,,$(CHECK_BUILD)/xprop/test) \
		> $(CHECK_BUILD)/xprop_test.log 2>&1; \
		$(call refused,check-xprop-test,$(CHECK_BUILD)/xprop_test.log,FAIL 1 of 2 control outputs of xprop_case)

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

# Routed netlists and parasitics in every mode, one mode and corner a
# session. The top is timed flat, with each tile's own netlist and parasitics.
CLOCK_CORNERS := slow fast
CLOCK_MODES_TILE := func shift
CLOCK_MODES_TOP := func shift bist

# $(1) level, $(2) mode, $(3) corner, $(4) log name, $(5) netlist, $(6)
# parasitics, $(7) SDC, and at the top $(8) and $(9) the tile's netlist and
# parasitics. A session passes only with its PASS line and exit status 0.
check_clock = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(5) CHECK_SPEF=$(6) CHECK_SDC=$(7) \
	CHECK_BLOCK_NETLIST=$(8) CHECK_BLOCK_SPEF=$(9) $(LAYOUT) flow/check_clock.tcl > $(CHECK_BUILD)/clock/$(4).log 2>&1; \
	session=$$?; grep "^check-clock" $(CHECK_BUILD)/clock/$(4).log || echo "check-clock: FAIL no verdict in $(CHECK_BUILD)/clock/$(4).log"; \
	[ $$session -eq 0 ] && grep -q "^check-clock: PASS" $(CHECK_BUILD)/clock/$(4).log

check-clock: $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock
	@status=0; for mode in $(CLOCK_MODES_TILE); do for corner in $(CLOCK_CORNERS); do \
		$(call check_clock,tile,$$mode,$$corner,tile_$${mode}_$$corner,$(CHECK_TILE)/final.v,$(CHECK_TILE)/final.spef,constraints/tile_$$mode.sdc) \
			|| status=1; \
	done; done; exit $$status

check-clock-top: $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock
	@status=0; for mode in $(CLOCK_MODES_TOP); do for corner in $(CLOCK_CORNERS); do \
		$(call check_clock,array_top,$$mode,$$corner,array_top_$${mode}_$$corner,$(CHECK_TOP)/final.v,$(CHECK_TOP)/final.spef,constraints/array_top_$$mode.sdc,$(CHECK_TILE)/final.v,$(CHECK_TILE)/final.spef) \
			|| status=1; \
	done; done; exit $$status

# Each case without parasitics at SS: a flop behind twelve delay cells and one
# straight on the clock pin, a flop two delay cells late with no path to the
# others, and a pair on unshared branches within the limit until derated
clock_case = CHECK_LEVEL=tile CHECK_MODE=func CHECK_CORNER=slow CHECK_NETLIST=tests/cases/$(1).v CHECK_SPEF=none \
	CHECK_SDC=tests/cases/$(1).sdc $(LAYOUT) flow/check_clock.tcl > $(CHECK_BUILD)/clock/$(1).log 2>&1; \
	$(call refused,check-clock-test,$(CHECK_BUILD)/clock/$(1).log,$(2))

CLOCK_DEEP_REASON := FAIL insertion, global skew, path skew in tile func slow

# Arrival of clk by sink group at the routed top, without derates: each tile's
# registers, the top's flops, the lockup latches and the SRAMs. A report, with
# no limit of its own. It runs in the plain timer.
STA := sta -no_splash -threads $(THREADS) -exit
.PHONY: clock-groups
clock-groups: $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock_groups
	@for corner in $(CLOCK_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_TOP)/final.v CHECK_SPEF=$(CHECK_TOP)/final.spef \
		CHECK_SDC=constraints/array_top_func.sdc CHECK_BLOCK_NETLIST=$(CHECK_TILE)/final.v \
		CHECK_BLOCK_SPEF=$(CHECK_TILE)/final.spef $(STA) flow/clock_groups.tcl \
		> $(CHECK_BUILD)/clock_groups/$$corner.log 2>&1 || { grep "^clock-groups" $(CHECK_BUILD)/clock_groups/$$corner.log; exit 1; }; \
		grep "^clock-groups: [a-z]" $(CHECK_BUILD)/clock_groups/$$corner.log | grep -v "branch to"; \
	done

check-clock-test:
	@mkdir -p $(CHECK_BUILD)/clock
	@$(call clock_case,clock_tree_too_deep,$(CLOCK_DEEP_REASON))
	@$(call clock_case,clock_skew_global,FAIL global skew in tile func slow)
	@$(call clock_case,clock_skew_path,FAIL path skew in tile func slow)

# ---------------------------------------------------------------- flat timing

# Setup and hold of the routed top with every tile as its own netlist and
# parasitics, in each mode at both corners, one session each. The layout
# tool's timer runs it, in under half a minute a session, where the plain
# timer took eleven minutes.
FLAT_MODES := func shift bist
FLAT_BUILD := $(CHECK_BUILD)/flat

# $(1) mode, $(2) corner, $(3) log and report name, $(4) top netlist, $(5) its
# parasitics, $(6) SDC, $(7) tile netlist, $(8) its parasitics
flat_timing = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(4) CHECK_SPEF=$(5) CHECK_SDC=$(6) \
	CHECK_BLOCK_NETLIST=$(7) CHECK_BLOCK_SPEF=$(8) CHECK_REPORT=$(FLAT_BUILD)/$(3).rpt \
	$(LAYOUT) flow/flat_timing.tcl > $(FLAT_BUILD)/$(3).log 2>&1

flat-timing: $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(FLAT_BUILD)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(CLOCK_CORNERS); do \
		$(call flat_timing,$$mode,$$corner,$${mode}_$$corner,$(CHECK_TOP)/final.v,$(CHECK_TOP)/final.spef,constraints/array_top_$$mode.sdc,$(CHECK_TILE)/final.v,$(CHECK_TILE)/final.spef); \
		grep "^flat-timing" $(FLAT_BUILD)/$${mode}_$$corner.log || echo "flat-timing: FAIL no verdict in $(FLAT_BUILD)/$${mode}_$$corner.log"; \
		grep -q "^flat-timing: PASS" $(FLAT_BUILD)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Eight tiles behind one top flop, with each half of the path within the
# period, and at FF, where the path fits, without the top's parasitics
FLAT_CASE := tests/cases/flat_timing
flat-timing-test:
	@mkdir -p $(FLAT_BUILD)
	@$(call flat_timing,func,slow,test,$(FLAT_CASE)_top.v,$(FLAT_CASE)_top.spef,$(FLAT_CASE).sdc,$(FLAT_CASE)_tile.v,$(FLAT_CASE)_tile.spef); \
		$(call refused,flat-timing-test,$(FLAT_BUILD)/test.log,FAIL setup in func slow)
	@$(call flat_timing,func,fast,test_parasitics,$(FLAT_CASE)_top.v,none,$(FLAT_CASE).sdc,$(FLAT_CASE)_tile.v,$(FLAT_CASE)_tile.spef); \
		$(call refused,flat-timing-test,$(FLAT_BUILD)/test_parasitics.log,FAIL parasitics in func fast)

# ---------------------------------------------------------------- pins across the channels

# Every tile pin of the routed top against its partner on the facing tile
check-pin-match: $(CHECK_TOP)/final.def $(CHECK_TILE)/final.def
	@python3 scripts/pin_match.py --tile-def $(CHECK_TILE)/final.def --top-def $(CHECK_TOP)/final.def

# Two columns of tiles whose E output of the first static bit stands one
# track above the W input that it meets
check-pin-match-test:
	@mkdir -p $(CHECK_BUILD)
	@python3 scripts/pin_match.py --tile-def tests/cases/pin_moved/tile.def --top-def tests/cases/pin_moved/array_top.def \
		> $(CHECK_BUILD)/pin_match_test.log 2>&1; \
		$(call refused,check-pin-match-test,$(CHECK_BUILD)/pin_match_test.log,u_tile_0/e_sn_out_data[0] is 0.048 um (1 track) off u_tile_1/w_sn_in_data[0])

# ---------------------------------------------------------------- power ratios

# Activity of the array bench's runs over the windows that they print, on the
# tile's and the top's netlists of CHECK_STAGE (a placed one has no clock tree
# yet), at each corner of POWER_CORNERS; SRAMs from their accesses. The final
# netlists are read with their parasitics.
POWER_BUILD := $(CHECK_BUILD)/power
POWER_RUNS := workload dyn_load idle two_tiles
POWER_CORNERS ?= SS TT
POWER_TOP_STAGE ?= $(CHECK_STAGE)
POWER_TILES := $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
POWER_SCOPE := power_window/bench/dut
POWER_ACTIVITY := $(POWER_BUILD)/$(CHECK_STAGE)_activity
power_out = $(POWER_BUILD)/$(CHECK_STAGE)_$(1)
power_spef = $(if $(filter final,$(2)),$(1)/final.spef,none)
POWER_BASIS = RTL activity on the tile's $(CHECK_STAGE) netlist and the top's $(POWER_TOP_STAGE) netlist, SRAMs as the specification gives
POWER_BENCH := $(POWER_BUILD)/bench/Vpower_window

# Each ratio stands on two bases: the estimate here, from RTL activity, and
# the sign-off command's simulation of the final netlists in the runs of make
# drop-runs. The larger of the two at the worse corner is judged.
POWER_BASES := estimate simulation
full_load_out = $(POWER_BUILD)/full_load_$(CHECK_STAGE)_$(1)_$(2)
full_load_simulation = --basis simulation \
	--signoff-tile base=$(call drop_out,tile,$(1),workload) --signoff-tile loaded=$(call drop_out,tile,$(1),dyn_load) \
	--signoff-top base=$(call drop_out,array_top,$(1),workload) --signoff-top loaded=$(call drop_out,array_top,$(1),dyn_load)

.PHONY: check-power check-power-test

$(POWER_BENCH): $(ARRAY_RTL) $(BENCH_MODELS) $(ARRAY_BENCH_FILES) scripts/power_window.sv
	@mkdir -p $(POWER_BUILD)
	@$(VERILATE) --trace-saif --trace-underscore --top-module power_window $(addprefix -I,$(ARRAY_INC)) $(BENCH_MODELS) $(ARRAY_RTL) \
		$(ARRAY_BENCH_FILES) scripts/power_window.sv -Mdir $(POWER_BUILD)/bench -o Vpower_window \
		> $(POWER_BUILD)/bench.log 2>&1 || { tail -n 30 $(POWER_BUILD)/bench.log; exit 1; }

# A run goes once to its verdict, which prints its window, and is then dumped
# twice, to the window's start and to its end
$(POWER_BUILD)/dumps/%.window: $(POWER_BENCH)
	@mkdir -p $(@D)
	@$(POWER_BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(@D)/$*.log 2>&1; \
		grep -q "^BENCH PASS" $(@D)/$*.log || { echo "check-power: FAIL run $* did not pass, see $(@D)/$*.log"; exit 1; }
	@from=$$(awk '$$2 == "power_from_ns" { print $$3 }' $(@D)/$*.log); to=$$(awk '$$2 == "power_to_ns" { print $$3 }' $(@D)/$*.log); \
		[ -n "$$from" ] && [ -n "$$to" ] || { echo "check-power: FAIL run $* printed no window"; exit 1; }; \
		$(POWER_BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) +power_end_ns=$$from +power_file=$(@D)/$*_before.saif > $(@D)/$*_before.log 2>&1 \
		&& $(POWER_BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) +power_end_ns=$$to +power_file=$(@D)/$*_through.saif > $(@D)/$*_through.log 2>&1 \
		|| { echo "check-power: FAIL the dumps of run $* stopped"; exit 1; }; \
		echo "$$from $$to" > $@

# One session of the layout tool's timer for each run, level and corner, in
# turn. It gives the plain timer's figures within 0.1 uW a cell, in seconds
# where that took three minutes a tile copy.
power_session = POWER_LEVEL=$(1) POWER_DEF=$(2) POWER_SPEF=$(3) POWER_CORNER=$(6) \
	POWER_ACTIVITY="$(4)" POWER_OUT=$(5)/reports $(LAYOUT) flow/power_report.tcl > $(5)/$(1).log 2>&1 \
	|| { grep "^power-report" $(5)/$(1).log || echo "check-power: FAIL no verdict in $(5)/$(1).log"; exit 1; }

check-power: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/dumps/$(run).window) $(CHECK_TILE)/$(CHECK_STAGE).v $(CHECK_TOP)/$(POWER_TOP_STAGE).v
	@rm -rf $(POWER_ACTIVITY) $(foreach corner,$(POWER_CORNERS),$(call power_out,$(corner)))
	@mkdir -p $(POWER_ACTIVITY)
	@for run in $(POWER_RUNS); do \
		read from to < $(POWER_BUILD)/dumps/$$run.window; \
		python3 scripts/power_activity.py --before $(POWER_BUILD)/dumps/$${run}_before.saif \
			--through $(POWER_BUILD)/dumps/$${run}_through.saif --window-ns $$(awk "BEGIN { print $$to - $$from }") \
			--period-ns $(BENCH_PERIOD_NS) --scope $(POWER_SCOPE) --tile-def $(CHECK_TILE)/$(CHECK_STAGE).def \
			$(foreach tile,$(POWER_TILES),--tile $(tile)) --top-def $(CHECK_TOP)/$(POWER_TOP_STAGE).def \
			--out $(POWER_ACTIVITY)/$$run > $(POWER_ACTIVITY)/$$run.activity.log; \
		status=$$?; sed "s/^/$$run: /" $(POWER_ACTIVITY)/$$run.activity.log; [ $$status -eq 0 ] || exit 1; \
		for corner in $(POWER_CORNERS); do \
			mkdir -p $(POWER_BUILD)/$(CHECK_STAGE)_$$corner/$$run; \
			cp $(POWER_ACTIVITY)/$$run/sram.txt $(POWER_ACTIVITY)/$$run/links.txt $(POWER_BUILD)/$(CHECK_STAGE)_$$corner/$$run/; \
		done; \
	done
	@for corner in $(POWER_CORNERS); do for run in $(POWER_RUNS); do \
		$(call power_session,tile,$(CHECK_TILE)/$(CHECK_STAGE).def,$(call power_spef,$(CHECK_TILE),$(CHECK_STAGE)),$(foreach tile,$(POWER_TILES),$(POWER_ACTIVITY)/$$run/$(tile).activity),$(POWER_BUILD)/$(CHECK_STAGE)_$$corner/$$run,$$corner); \
		$(call power_session,array_top,$(CHECK_TOP)/$(POWER_TOP_STAGE).def,$(call power_spef,$(CHECK_TOP),$(POWER_TOP_STAGE)),$(POWER_ACTIVITY)/$$run/array_top.activity,$(POWER_BUILD)/$(CHECK_STAGE)_$$corner/$$run,$$corner); \
	done; done
	@status=0; for corner in $(POWER_CORNERS); do for basis in $(POWER_BASES); do \
		$(call full_load,$(POWER_BUILD)/$(CHECK_STAGE)_$$corner,$(CHECK_TILE)/$(CHECK_STAGE).v,$(CHECK_TOP)/$(POWER_TOP_STAGE).v,$(FULL_LOAD_LEFS),$$(echo $(POWER_TILES) | tr ' ' ,)) \
			$$([ $$basis = simulation ] && echo "$(call full_load_simulation,$${corner})") --json $(call full_load_out,$${basis},$${corner}).json \
			> $(call full_load_out,$${basis},$${corner}).log 2>&1 || status=1; \
		sed "s/^/$$corner $$basis: /" $(call full_load_out,$${basis},$${corner}).log; \
	done; done; exit $$status
	@python3 scripts/power_ratios.py $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(call power_out,$(corner))) \
		$(foreach corner,$(POWER_CORNERS),$(foreach basis,$(POWER_BASES),--full-load $(basis):$(corner)=$(call full_load_out,$(basis),$(corner)).json)) \
		$(foreach corner,$(POWER_CORNERS),$(foreach run,$(POWER_RUNS),--signoff-tile $(corner):$(run)=$(call drop_out,tile,$(corner),$(run)) \
			--signoff-top $(corner):$(run)=$(call drop_out,array_top,$(corner),$(run)))) \
		--runs $$(echo $(POWER_RUNS) | tr ' ' ,) --copies $$(echo $(POWER_TILES) array_top | tr ' ' ,) --running two_tiles=2 \
		--basis "$(POWER_BASIS)"

# Four runs whose idle cells draw 20% of full load in the simulation and 10%
# in the estimate, so only the larger of the two refuses them
POWER_TEST := tests/cases/power_idle_over
check-power-test:
	@mkdir -p $(CHECK_BUILD)
	@python3 scripts/power_ratios.py --corner TT=$(POWER_TEST) --copies t0 --banks 1 --sites 1 --running two_tiles=1 \
		$(foreach basis,$(POWER_BASES),--full-load $(basis):TT=$(POWER_TEST)/full_load_$(basis).json) \
		$(foreach run,$(POWER_RUNS),--signoff-tile TT:$(run)=$(POWER_TEST)/signoff/tile-$(run) --signoff-top TT:$(run)=$(POWER_TEST)/signoff/top-$(run)) \
		> $(CHECK_BUILD)/power_test.log 2>&1; \
		$(call refused,check-power-test,$(CHECK_BUILD)/power_test.log,FAIL idle cells 20.0% of full load (simulation at TT, limit 15%))

# ---------------------------------------------------------------- full load

# Power with every dynamic link moving a word each cycle, against the
# workload's, from the cell reports and link counts that check-power left.
# The drop shares at full load are the specification's (Floorplan and
# constraints, Power grid).
DROP_SHARE_TILE := 0.6
DROP_SHARE_TOP := 1.8
FULL_LOAD_LEFS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; puts $$cell_lefs') \
	$(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef $(CHECK_TILE)/views/tile_final.lef
full_load = python3 scripts/full_load_power.py --base workload=$(1)/workload --loaded dyn_load=$(1)/dyn_load \
	--tile-netlist $(2) --top-netlist $(3) $(foreach lef,$(4),--lef $(lef)) --tiles $(5) --period-ns $(BENCH_PERIOD_NS) \
	--tile-share $(DROP_SHARE_TILE) --top-share $(DROP_SHARE_TOP)

.PHONY: check-full-load check-full-load-test

# The drop of the workload run at the corner where it is signed off, against
# each level's share divided by the larger R of the two bases, which
# check-power wrote
DROP_BAR_CORNER := SS
drop_bars = python3 scripts/drop_bars.py $(foreach basis,$(POWER_BASES),--figures $(basis)=$(1)_$(basis)_$(DROP_BAR_CORNER).json) \
	--drop tile=$(2) --drop top=$(3) --tile-share $(DROP_SHARE_TILE) --top-share $(DROP_SHARE_TOP)

check-full-load:
	@for corner in $(POWER_CORNERS); do for basis in $(POWER_BASES); do \
		grep -h "R = " $(call full_load_out,$${basis},$${corner}).log 2>/dev/null | sed "s/^/$$corner $$basis: /"; \
	done; done
	@$(call drop_bars,$(POWER_BUILD)/full_load_$(CHECK_STAGE),$(call drop_out,tile,$(DROP_BAR_CORNER),workload),$(call drop_out,array_top,$(DROP_BAR_CORNER),workload))

# One tile whose dyn_load cell report stops a cell short
check-full-load-test:
	@mkdir -p $(CHECK_BUILD)
	@$(call full_load,tests/cases/full_load_cut_report,tests/cases/full_load_cut_report/tile.v,tests/cases/full_load_cut_report/array_top.v,$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef,u_tile_0) \
		> $(CHECK_BUILD)/full_load_test.log 2>&1; \
		$(call refused,check-full-load-test,$(CHECK_BUILD)/full_load_test.log,FAIL dyn_load u_tile_0: cells add up to 2.300 mW against 2.360 mW)
	@$(call drop_bars,tests/cases/drop_over_bar/full_load,tests/cases/drop_over_bar/tile,tests/cases/drop_over_bar/top) \
		> $(CHECK_BUILD)/drop_bars_test.log 2>&1; \
		$(call refused,check-full-load-test,$(CHECK_BUILD)/drop_bars_test.log,FAIL top: drop 1.650% at the workload's power)

# CI refuses every bad case and shifts through the placed tile's chains
ci: checks-test check-scan check-slvt
