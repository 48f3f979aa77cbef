# Hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical

.PHONY: handoff

# $(1) level, $(2) its modes. The kit has one set of extraction rules, so one
# parasitics file of the finishing stage serves every corner. The checksum
# file names the commit and whether tracked files differ from it.
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp build/$(1)/views/$(1)_final.lef $(HANDOFF)/$(1)/$(1).lef
	@cp build/$(1)/final.def $(HANDOFF)/$(1)/$(1).def
	@cp build/$(1)/final.odb $(HANDOFF)/$(1)/$(1).odb
	@cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	@cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	@for corner in $(HANDOFF_CORNERS); do cp build/$(1)/views/$(1)_$$corner.lib $(HANDOFF)/$(1)/; done
	@for mode in $(2); do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/; done
	@{ echo "# $(1) hand-off, make handoff"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ', tracked files changed')"; \
	  echo "# one parasitics file for SS, FF and TT: the kit has one set of extraction rules"; \
	  cd $(HANDOFF)/$(1) && sha256sum $$(ls | grep -v '\.sha256$$'); } > $(HANDOFF)/$(1).sha256.new
	@mv $(HANDOFF)/$(1).sha256.new $(HANDOFF)/$(1)/$(1).sha256
	@echo "handoff: $(HANDOFF)/$(1), $$(ls $(HANDOFF)/$(1) | wc -l) files"
endef

HANDOFF_MODES_tile := func shift
HANDOFF_MODES_array_top := func shift bist

handoff: tile-backend array_top-backend
	$(call handoff_level,tile,$(HANDOFF_MODES_tile))
	$(call handoff_level,array_top,$(HANDOFF_MODES_array_top))

# Every hand-off file made, not empty and as its checksum gives it, and the
# pins of each level's LEF and Liberty views as the pin order document has
# them. Not part of CI, which builds no layout.
.PHONY: handoff-check handoff-check-test
handoff_check = python3 scripts/handoff_check.py --folder $(1) --pin-order doc/pin_order.rst \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	$(foreach level,tile array_top,--level $(level)=$(subst $(space),$(comma),$(HANDOFF_MODES_$(level))))
space := $(subst ,, )
comma := ,

handoff-check:
	@$(call handoff_check,$(HANDOFF))

# The top's abstract with w0_sn_in_data[5] one M4 track up, and its checksum
# written again, so that only the pin is out of place
HANDOFF_TEST := $(CHECK_BUILD)/handoff_test
handoff-check-test:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@for level in tile array_top; do \
		mkdir -p $(HANDOFF_TEST)/$$level; \
		for file in $(HANDOFF)/$$level/*; do ln -s $$(realpath $$file) $(HANDOFF_TEST)/$$level/; done; \
	done
	@rm $(HANDOFF_TEST)/array_top/array_top.lef $(HANDOFF_TEST)/array_top/array_top.sha256
	@awk '$$1 == "PIN" { pin = $$2 } pin == "w0_sn_in_data[5]" && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0 } \
		{ print }' $(HANDOFF)/array_top/array_top.lef > $(HANDOFF_TEST)/array_top/array_top.lef
	@cmp -s $(HANDOFF)/array_top/array_top.lef $(HANDOFF_TEST)/array_top/array_top.lef \
		&& { echo "handoff-check-test: FAIL the pin was not moved"; exit 1; } || true
	@sed "s/^[0-9a-f]*  array_top.lef$$/$$(sha256sum $(HANDOFF_TEST)/array_top/array_top.lef | cut -d' ' -f1)  array_top.lef/" \
		$(HANDOFF)/array_top/array_top.sha256 > $(HANDOFF_TEST)/array_top/array_top.sha256
	@$(call handoff_check,$(HANDOFF_TEST)) > $(CHECK_BUILD)/handoff_test.log 2>&1; \
		$(call refused,handoff-check-test,$(CHECK_BUILD)/handoff_test.log,array_top.lef has w0_sn_in_data[5] in on M4 at W)

# The pin order document, from the routed tile and top
.PHONY: pin-order
pin-order: build/tile/final.def build/array_top/final.def
	@python3 scripts/pin_order.py --tile-def build/tile/final.def --top-def build/array_top/final.def --out doc/pin_order.rst

# Clock insertion at the registers behind the top's edge link and register
# port pins, flat with the tiles, at SS, TT and FF, for the chip's own blocks
# to balance to
EDGE_CLOCK_CORNERS := slow typical fast
.PHONY: edge-clock
edge-clock: $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_TILE)/final.v $(CHECK_TILE)/final.spef
	@mkdir -p $(CHECK_BUILD)/clock
	@for corner in $(EDGE_CLOCK_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_TOP)/final.v CHECK_SPEF=$(CHECK_TOP)/final.spef \
			CHECK_SDC=constraints/array_top_func.sdc CHECK_BLOCK_NETLIST=$(CHECK_TILE)/final.v \
			CHECK_BLOCK_SPEF=$(CHECK_TILE)/final.spef $(LAYOUT) flow/edge_clock.tcl > $(CHECK_BUILD)/clock/edge_$$corner.log 2>&1; \
		status=$$?; grep "^edge-clock" $(CHECK_BUILD)/clock/edge_$$corner.log; \
		[ $$status -eq 0 ] && ! grep -q "^edge-clock: FAIL" $(CHECK_BUILD)/clock/edge_$$corner.log \
			|| { echo "edge-clock: FAIL at $$corner, see $(CHECK_BUILD)/clock/edge_$$corner.log"; exit 1; }; \
	done
