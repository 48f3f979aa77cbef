# The sign-off command's checks that CI runs on every landing, each level with
# its own output folder

SIGNOFF_JOBS ?= 8
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci-signoff ci-signoff-tile ci-signoff-array_top

ci-signoff-tile:
	signoff run signoff/tile.toml --only $(CI_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-tile

ci-signoff-array_top:
	signoff run signoff/array_top.toml --only $(CI_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-array_top

ci-signoff: ci-signoff-tile ci-signoff-array_top

# The whole sign-off: every level rebuilt to GDS and its views, the sign-off
# command on the tile and then on the top, and the project's own checks on
# the final netlists. Every step runs, whatever failed before it, and the
# summary gives each step's verdict and time. Two lanes run side by side once
# the tile is built: the sign-off command on the tile and then the top, and
# the top's build followed by the sign-off command's power and drop runs
# (make drop-runs) and the project's checks, which read the final netlists
# and those runs, and never the two levels' sign-off folders.
SIGNOFF_OUT := build/signoff
SIGNOFF_LANE_CHECKS := $(CHECKS) check-full-load check-scan-top check-slvt-top check-clock-top flat-timing xcheck
SIGNOFF_STEPS := tile-backend array_top-backend drop-runs signoff-tile signoff-array_top $(SIGNOFF_LANE_CHECKS)
# The drop runs' checks run one process each, three at a time, as in run
# closure_2 (180 minutes, longer than the top's sign-off beside them). Four at
# a time, up to 6 GB each, left too little memory for the top's sign-off
# beside them on a 47 GB machine: its run was killed out of memory after 62
# minutes (run record Release 1.1)
SIGNOFF_DROP_PARALLEL := 3

# Thread counts are pinned by step, since the layout repeats exactly only at
# a fixed count: the tile was closed at four threads and the top at six
SIGNOFF_THREADS_LAYOUT_TOP := 6
SIGNOFF_THREADS := 4

.PHONY: signoff signoff-tile signoff-array_top

# A working run writes its figures to runs/signoff.csv. make signoff RELEASE=1
# applies the release bars instead: nothing may be open, the extra benches
# don't count, and the figures are compared with runs/signoff.csv, not written.
SIGNOFF_BARS := $(if $(filter 1,$(RELEASE)),--release,--record)

# The top's levels check reads the tile's run from its folder here
signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/tile

signoff-array_top:
	signoff run signoff/array_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/array_top

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps
	@rm -f $(SIGNOFF_OUT)/steps/summary.txt $(SIGNOFF_OUT)/steps/top_built
	@step() { \
		echo "signoff: $$1 starts $$(date +%H:%M)"; start=$$(date +%s); threads=$(SIGNOFF_THREADS); \
		[ $$1 = array_top-backend ] && threads=$(SIGNOFF_THREADS_LAYOUT_TOP); \
		$(MAKE) --no-print-directory -k THREADS=$$threads CHECK_STAGE=final DROP_PARALLEL=$(SIGNOFF_DROP_PARALLEL) $$1 \
			> $(SIGNOFF_OUT)/steps/$$1.log 2>&1; \
		status=$$?; minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
		printf '%-20s %-5s %4d min\n' $$1 $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $$minutes >> $(SIGNOFF_OUT)/steps/summary.txt; \
		echo "signoff: $$1 $$([ $$status -eq 0 ] && echo PASS || echo FAIL) after $$minutes min"; \
	}; \
	step tile-backend; \
	{ step array_top-backend; touch $(SIGNOFF_OUT)/steps/top_built; step drop-runs; \
		for check in $(SIGNOFF_LANE_CHECKS); do step $$check; done; } & \
	step signoff-tile; \
	while [ ! -e $(SIGNOFF_OUT)/steps/top_built ]; do sleep 20; done; \
	step signoff-array_top; \
	wait
	@echo "signoff: summary, logs in $(SIGNOFF_OUT)/steps"
	@cat $(SIGNOFF_OUT)/steps/summary.txt
	@[ $$(grep -c . $(SIGNOFF_OUT)/steps/summary.txt) -eq $(words $(SIGNOFF_STEPS)) ] \
		|| { echo "signoff: FAIL the summary lacks steps"; exit 1; }
	@! grep -q " FAIL " $(SIGNOFF_OUT)/steps/summary.txt

# Power and static drop of each bench run at each corner, for doc/power.rst,
# one sign-off run at a time (make drop-runs, without -j), or one of them, such
# as make drop-tile-SS-idle. The top's run takes each tile's power from the
# tile's run of the same bench run and corner. The command takes a hardened
# block's power only from a whole run of the block, so the figure goes into a
# run-time copy of the top's configuration, one folder a run so that runs of
# the top may go side by side.
# These runs also give the power ratios and R their simulation basis
# (check-power, check-full-load). DROP_PARALLEL runs go side by side, each on
# DROP_JOBS jobs; a top's run waits for the tile's run that it takes its
# tiles' power from.
DROP_CORNERS := SS TT
DROP_RUNS := workload dyn_load idle two_tiles
DROP_CONFIG := $(SIGNOFF_OUT)/drop-config
DROP_PARALLEL ?= 1
DROP_JOBS ?= 2
drop_out = $(SIGNOFF_OUT)/drop-$(1)-$(2)-$(3)
drop_run = signoff run $(1) -D workload=test=$(4) -D power_corner=$(3) --only power,ir -j $(DROP_JOBS) \
	--out $(call drop_out,$(2),$(3),$(4)) > $(call drop_out,$(2),$(3),$(4)).log 2>&1; \
	status=$$?; grep -h -e "^PASS" -e "^FAIL" -e "^ERROR" -e "^SIGNOFF" -e "figures:" -e "drop/" $(call drop_out,$(2),$(3),$(4)).log \
		| sed "s/^/drop-$(2)-$(3)-$(4): /"; exit $$status
drop_corner = $(word 1,$(subst -, ,$(1)))
drop_bench_run = $(word 2,$(subst -, ,$(1)))
DROP_TARGETS := $(foreach corner,$(DROP_CORNERS),$(foreach run,$(DROP_RUNS),drop-tile-$(corner)-$(run) drop-array_top-$(corner)-$(run)))

.PHONY: drop-runs power-tables
.SECONDARY: $(DROP_TARGETS)

drop-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory -j $(DROP_PARALLEL) $(DROP_TARGETS)

drop-tile-%:
	@mkdir -p $(SIGNOFF_OUT)
	@$(call drop_run,signoff/tile.toml,tile,$(call drop_corner,$*),$(call drop_bench_run,$*))

drop-array_top-%: drop-tile-%
	@mkdir -p $(DROP_CONFIG)/$*
	@tile_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(call drop_out,tile,$(call drop_corner,$*),$(call drop_bench_run,$*))/report.json) \
		|| { echo "drop-runs: FAIL no tile power for $*"; exit 1; }; \
		awk -v power=$$tile_mw '{ print } /^to_ns = / { print "macro_mw.tile = " power }' signoff/array_top.toml > $(DROP_CONFIG)/$*/array_top.toml; \
		grep -q "^macro_mw.tile = " $(DROP_CONFIG)/$*/array_top.toml || { echo "drop-runs: FAIL no to_ns under [power] in signoff/array_top.toml"; exit 1; }
	@$(call drop_run,$(DROP_CONFIG)/$*/array_top.toml,array_top,$(call drop_corner,$*),$(call drop_bench_run,$*))

# The tables and the top's drop map at full load, from check-power,
# check-full-load and the runs above. A run that is missing stands in the
# tables as not run. The drop at full load scales by the larger R of the two
# bases.
POWER_TABLES := doc/power_tables.inc
DROP_TABLES := doc/drop_tables.inc
DROP_MAP_CORNER := SS
DROP_MAP_SUPPLY := 0.63
DROP_MAP := doc/images/array_top_drop_$(DROP_MAP_CORNER).png

power-tables:
	@python3 scripts/power_tables.py --checks $(CHECK_BUILD)/power --stage final $(foreach corner,$(DROP_CORNERS),--corner $(corner)) \
		$(foreach level,tile array_top,$(foreach corner,$(DROP_CORNERS),$(foreach run,$(DROP_RUNS),--drop $(level):$(corner):$(run)=$(call drop_out,$(level),$(corner),$(run))))) \
		--generator "make power-tables" --out $(POWER_TABLES) --drop-out $(DROP_TABLES)
	@ratio=$$(python3 -c 'import json, sys; print(max(json.load(open(path))["top_ratio"] for path in sys.argv[1:]))' \
		$(foreach basis,estimate simulation,$(CHECK_BUILD)/power/full_load_final_$(basis)_$(DROP_MAP_CORNER).json)) \
		|| { echo "drop-map: FAIL no top R for both bases at $(DROP_MAP_CORNER)"; exit 1; }; \
		python3 scripts/drop_map.py $(foreach net,VDD VSS,--voltages $(net)=$(call drop_out,array_top,$(DROP_MAP_CORNER),workload)/ir/$(net).voltage.csv) \
		--supply $(DROP_MAP_SUPPLY) --scale $$ratio --top 1.8 --out $(DROP_MAP)
