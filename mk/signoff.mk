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
# the top's build followed by the project's checks, which read only the
# final netlists and never the sign-off folders.
SIGNOFF_OUT := build/signoff
SIGNOFF_LANE_CHECKS := $(CHECKS) check-full-load check-scan-top check-slvt-top check-clock-top flat-timing xcheck
SIGNOFF_STEPS := tile-backend array_top-backend signoff-tile signoff-array_top $(SIGNOFF_LANE_CHECKS)

# Thread counts are pinned by step, since the layout repeats exactly only at
# a fixed count: the tile was closed at four threads and the top at six
SIGNOFF_THREADS_LAYOUT_TOP := 6
SIGNOFF_THREADS := 4

.PHONY: signoff signoff-tile signoff-array_top

# The top's levels check reads the tile's run from its folder here
signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/tile

signoff-array_top:
	signoff run signoff/array_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/array_top

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps
	@rm -f $(SIGNOFF_OUT)/steps/summary.txt $(SIGNOFF_OUT)/steps/top_built
	@step() { \
		echo "signoff: $$1 starts $$(date +%H:%M)"; start=$$(date +%s); threads=$(SIGNOFF_THREADS); \
		[ $$1 = array_top-backend ] && threads=$(SIGNOFF_THREADS_LAYOUT_TOP); \
		$(MAKE) --no-print-directory -k THREADS=$$threads CHECK_STAGE=final $$1 > $(SIGNOFF_OUT)/steps/$$1.log 2>&1; \
		status=$$?; minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
		printf '%-20s %-5s %4d min\n' $$1 $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $$minutes >> $(SIGNOFF_OUT)/steps/summary.txt; \
		echo "signoff: $$1 $$([ $$status -eq 0 ] && echo PASS || echo FAIL) after $$minutes min"; \
	}; \
	step tile-backend; \
	{ step array_top-backend; touch $(SIGNOFF_OUT)/steps/top_built; \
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
