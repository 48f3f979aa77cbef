# Hand-off views of both levels for chip integration

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical

.PHONY: handoff

# $(1) level, $(2) its modes. The kit has one set of extraction rules, so every
# corner's parasitics are the one extraction of the finishing stage.
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp build/$(1)/views/$(1)_final.lef $(HANDOFF)/$(1)/$(1).lef
	@cp build/$(1)/final.def $(HANDOFF)/$(1)/$(1).def
	@cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	@for corner in $(HANDOFF_CORNERS); do \
		cp build/$(1)/views/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
		cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done
	@for mode in $(2); do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/; done
	@cd $(HANDOFF)/$(1) && sha256sum * > $(1).sha256
	@echo "handoff: $(HANDOFF)/$(1), $$(ls $(HANDOFF)/$(1) | wc -l) files"
endef

handoff: tile-backend array_top-backend
	$(call handoff_level,tile,func shift)
	$(call handoff_level,array_top,func shift bist)

# The pin order document, from the routed tile and top
.PHONY: pin-order
pin-order: build/tile/final.def build/array_top/final.def
	@python3 scripts/pin_order.py --tile-def build/tile/final.def --top-def build/array_top/final.def --out doc/pin_order.rst
