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
# summary gives each step's verdict and time.
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := tile-backend array_top-backend signoff-tile signoff-array_top \
	$(CHECKS) check-scan-top check-slvt-top check-clock-top flat-timing xcheck

.PHONY: signoff signoff-tile signoff-array_top

# The top's levels check reads the tile's run from its folder here
signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/tile

signoff-array_top:
	signoff run signoff/array_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/array_top

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps
	@rm -f $(SIGNOFF_OUT)/steps/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; start=$$(date +%s); \
		$(MAKE) --no-print-directory -k CHECK_STAGE=final $$step 2>&1 | tee $(SIGNOFF_OUT)/steps/$$step.log; \
		status=$${PIPESTATUS[0]}; minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
		printf '%-20s %-5s %4d min\n' $$step $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $$minutes >> $(SIGNOFF_OUT)/steps/summary.txt; \
	done
	@echo "signoff: summary, logs in $(SIGNOFF_OUT)/steps"
	@cat $(SIGNOFF_OUT)/steps/summary.txt
	@! grep -q " FAIL " $(SIGNOFF_OUT)/steps/summary.txt
