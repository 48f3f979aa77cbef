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
