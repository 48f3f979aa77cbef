# Hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES_tile := func shift
HANDOFF_MODES_array_top := func shift bist

.PHONY: handoff handoff-sdc

# Stand-alone SDCs, one for each level, mode and corner, from the routed
# netlists and parasitics
HANDOFF_SDC := $(HANDOFF)/sdc
HANDOFF_INPUTS_tile = build/tile/final.v build/tile/final.spef
HANDOFF_INPUTS_array_top = build/array_top/final.v build/array_top/final.spef build/tile/views/tile_$(1).lib

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl flow/platform.tcl $(call HANDOFF_INPUTS_$(1),$(3))
	@mkdir -p $(HANDOFF_SDC)/logs
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_CONSTRAINTS=$$< HANDOFF_OUT=$$@ \
		HANDOFF_NETLIST=$(word 1,$(call HANDOFF_INPUTS_$(1),$(3))) HANDOFF_SPEF=$(word 2,$(call HANDOFF_INPUTS_$(1),$(3))) \
		HANDOFF_BLOCK_LIB=$(word 3,$(call HANDOFF_INPUTS_$(1),$(3))) \
		HANDOFF_COMMIT="$$$$(git rev-parse HEAD)$$$$(git diff --quiet HEAD -- . ':!build' || echo ', tracked files changed')" \
		$(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_SDC)/logs/$(1)_$(2)_$(3).log 2>&1; \
		status=$$$$?; grep -h "^handoff-sdc" $(HANDOFF_SDC)/logs/$(1)_$(2)_$(3).log; \
		[ $$$$status -eq 0 ] && [ -s $$@ ] || { echo "handoff-sdc: FAIL $(1) $(2) $(3), see $(HANDOFF_SDC)/logs/$(1)_$(2)_$(3).log"; exit 1; }
endef
HANDOFF_SDC_FILES :=
$(foreach level,tile array_top,$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))) \
	$(eval HANDOFF_SDC_FILES += $(HANDOFF_SDC)/$(level)_$(mode)_$(corner).sdc))))

handoff-sdc: $(HANDOFF_SDC_FILES)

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
	@for mode in $(2); do for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_SDC)/$(1)_$${mode}_$$corner.sdc $(HANDOFF)/$(1)/; done; done
	@{ echo "# $(1) hand-off, make handoff"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ', tracked files changed')"; \
	  echo "# one parasitics file for SS, FF and TT: the kit has one set of extraction rules"; \
	  cd $(HANDOFF)/$(1) && sha256sum $$(ls | grep -v '\.sha256$$'); } > $(HANDOFF)/$(1).sha256.new
	@mv $(HANDOFF)/$(1).sha256.new $(HANDOFF)/$(1)/$(1).sha256
	@echo "handoff: $(HANDOFF)/$(1), $$(ls $(HANDOFF)/$(1) | wc -l) files"
endef

handoff: tile-backend array_top-backend handoff-sdc
	$(call handoff_level,tile,$(HANDOFF_MODES_tile))
	$(call handoff_level,array_top,$(HANDOFF_MODES_array_top))

# Every hand-off file made, not empty and as its checksum gives it, the pins
# of each level's LEF and Liberty views as the pin order document has them,
# and each SDC alone: no other file, no command that the plain timer lacks,
# and read by that timer on the level's netlist. Not part of CI, which builds
# no layout.
.PHONY: handoff-check handoff-check-test
HANDOFF_LIBS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; source flow/array_top.tcl; \
	foreach {corner kit} {slow SS fast FF typical TT} { foreach lib [kit_libs $$kit] { puts "--liberty $$corner=$$lib" } }; \
	foreach lib $$macro_libs { puts "--macro-liberty array_top=$$lib" }')
handoff_check = python3 scripts/handoff_check.py --folder $(1) --pin-order doc/pin_order.rst \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	$(foreach level,tile array_top,--level $(level)=$(subst $(space),$(comma),$(HANDOFF_MODES_$(level)))) \
	$(HANDOFF_LIBS) --block array_top=tile --jobs $(THREADS) --build $(1)/timer
space := $(subst ,, )
comma := ,

handoff-check:
	@$(call handoff_check,$(HANDOFF))

# A test folder of links to the hand-off, $(1), and one file of it, $(2)
# level and $(3) name, written anew by the command $(4), with its checksum
handoff_test_folder = rm -rf $(1) && for level in tile array_top; do mkdir -p $(1)/$$level; \
	for file in $(HANDOFF)/$$level/*; do ln -s $$(realpath $$file) $(1)/$$level/; done; done
handoff_test_file = rm $(1)/$(2)/$(3) && $(4) > $(1)/$(2)/$(3) && ! cmp -s $(HANDOFF)/$(2)/$(3) $(1)/$(2)/$(3) \
	&& sed "s/^[0-9a-f]*  $(3)$$/$$(sha256sum $(1)/$(2)/$(3) | cut -d' ' -f1)  $(3)/" $(HANDOFF)/$(2)/$(2).sha256 \
		> $(1)/$(2)/$(2).sha256.new && rm $(1)/$(2)/$(2).sha256 && mv $(1)/$(2)/$(2).sha256.new $(1)/$(2)/$(2).sha256 \
	|| { echo "handoff-check-test: FAIL $(3) was not changed"; exit 1; }

# The top's abstract with w0_sn_in_data[5] one M4 track up, and its checksum
# written again, so that only the pin is out of place
HANDOFF_TEST := $(CHECK_BUILD)/handoff_test
HANDOFF_TEST_SDC := $(CHECK_BUILD)/handoff_test_sdc
handoff-check-test:
	@$(call handoff_test_folder,$(HANDOFF_TEST))
	@$(call handoff_test_file,$(HANDOFF_TEST),array_top,array_top.lef,awk '$$1 == "PIN" { pin = $$2 } \
		pin == "w0_sn_in_data[5]" && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0 } { print }' \
		$(HANDOFF)/array_top/array_top.lef)
	@$(call handoff_check,$(HANDOFF_TEST)) > $(CHECK_BUILD)/handoff_test.log 2>&1; \
		$(call refused,handoff-check-test,$(CHECK_BUILD)/handoff_test.log,array_top.lef has w0_sn_in_data[5] in on M4 at W)

# The tile's SS functional SDC replaced by the constraints as they stand,
# which source the sign-off procedures, and the top's FF shift SDC with a
# reference pin that the netlist lacks
	@$(call handoff_test_folder,$(HANDOFF_TEST_SDC))
	@$(call handoff_test_file,$(HANDOFF_TEST_SDC),tile,tile_func_slow.sdc,cat constraints/tile_func.sdc)
	@$(call handoff_test_file,$(HANDOFF_TEST_SDC),array_top,array_top_shift_fast.sdc,\
		sed 's|^\(set core_outside .*get_pins {\)[^}]*|\1u_no_register/CLK|' $(HANDOFF)/array_top/array_top_shift_fast.sdc)
	@$(call handoff_check,$(HANDOFF_TEST_SDC)) > $(CHECK_BUILD)/handoff_test_sdc.log 2>&1; \
		$(call refused,handoff-check-test,$(CHECK_BUILD)/handoff_test_sdc.log,tile_func_slow.sdc sources /opt/signoff/sdc.tcl)
	@grep -q -F "tile_func_slow.sdc runs at_mean_arrival, which the plain timer lacks" $(CHECK_BUILD)/handoff_test_sdc.log \
		&& grep -q -F "array_top_shift_fast.sdc: pin u_no_register/CLK found 0 times" $(CHECK_BUILD)/handoff_test_sdc.log \
		&& echo "handoff-check-test: every fault of the SDC case found" \
		|| { echo "handoff-check-test: FAIL a fault of the SDC case was not found, see $(CHECK_BUILD)/handoff_test_sdc.log"; exit 1; }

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
