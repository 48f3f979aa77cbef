# Tile back end: clock tree, routing, ECO, finishing, GDS and the views for the top

TILE_BACKEND := $(FLOW_COMMON) flow/tile.tcl constraints/tile_func.sdc flow/tile/report_stage.tcl

.PHONY: tile-cts tile-route tile-eco tile-finish tile-gds tile-views tile-backend

build/tile/stamps/cts: build/tile/place.odb $(TILE_BACKEND) flow/tile/cts.tcl FORCE
	$(call stamp)
build/tile/cts.odb: build/tile/stamps/cts
	$(call layout,tile,cts)
	@grep -h -E "^(tree|cts):" build/tile/logs/cts.log

build/tile/stamps/route: build/tile/cts.odb $(TILE_BACKEND) flow/tile/route.tcl FORCE
	$(call stamp)
build/tile/route.odb: build/tile/stamps/route
	$(call layout,tile,route)
	@grep -h -E "^(global_route|repair|route):|DRT-9910" build/tile/logs/route.log

build/tile/stamps/eco: build/tile/route.odb $(TILE_BACKEND) flow/tile/eco.tcl flow/pin_stubs.tcl FORCE
	$(call stamp)
build/tile/eco.odb: build/tile/stamps/eco
	$(call layout,tile,eco)
	@grep -h -E "^eco:" build/tile/logs/eco.log

# The DEF, netlist, parasitics and SDC that sign-off and the top read
build/tile/stamps/finish: build/tile/eco.odb $(TILE_BACKEND) flow/tile/finish.tcl FORCE
	$(call stamp)
build/tile/final.def: build/tile/stamps/finish
	$(call layout,tile,finish)
	@grep -h -E "^(finish|final):" build/tile/logs/finish.log

# GDS from the final DEF, with the kit's cells as instances
GDS_LEFS = $(shell tclsh <<< 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/platform.tcl; puts "$$tech_lef $$cell_lefs"')
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/tile/stamps/gds: build/tile/final.def flow/gds.py flow/platform.tcl FORCE
	$(call stamp)
build/tile/final.gds: build/tile/stamps/gds
	@echo "gds: tile"
	@python3 flow/gds.py --def build/tile/final.def --tech $(KIT)/KLayout/asap7.lyt \
		$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) \
		--out $@ > build/tile/logs/gds.log 2>&1 || { tail -20 build/tile/logs/gds.log; exit 1; }
	@grep -h "^gds:" build/tile/logs/gds.log

# Timing views, one corner a session, and the abstract with the slow one
VIEW_CORNERS := slow fast typical

build/tile/stamps/views: build/tile/final.def $(FLOW_COMMON) flow/tile.tcl constraints/tile_func.sdc flow/tile/views.tcl FORCE
	$(call stamp)
build/tile/views/tile_%.lib: build/tile/stamps/views
	@mkdir -p build/tile/logs
	@echo "layout: tile views $*"
	@VIEW_CORNER=$* $(LAYOUT) -log build/tile/logs/views_$*.log flow/tile/views.tcl > /dev/null 2>&1 \
		|| { tail -40 build/tile/logs/views_$*.log; exit 1; }
build/tile/views/tile_final.lef: build/tile/views/tile_slow.lib

tile-cts: build/tile/cts.odb
tile-route: build/tile/route.odb
tile-eco: build/tile/eco.odb
tile-finish: build/tile/final.def
tile-gds: build/tile/final.gds
tile-views: $(foreach corner,$(VIEW_CORNERS),build/tile/views/tile_$(corner).lib) build/tile/views/tile_final.lef
tile-backend: tile-gds tile-views

# Pin stubs crossed by their own net's M1, in a routed DEF
.PHONY: check-pin-stubs check-pin-stubs-test

check-pin-stubs: build/tile/final.def
	@mkdir -p build/checks
	@CHECK_DEF=$< $(LAYOUT) -log build/checks/pin_stubs.log flow/check_pin_stubs.tcl > /dev/null 2>&1; \
		status=$$?; grep -h "^check-pin-stubs" build/checks/pin_stubs.log; \
		if [ $$status -ne 0 ] || ! grep -q "^check-pin-stubs: PASS" build/checks/pin_stubs.log; then \
			echo "check-pin-stubs: FAIL (exit $$status), see build/checks/pin_stubs.log"; exit 1; fi

# The OAI21x1 of the first DRC marker, placed MY, with its A2 net's M1 jog and
# patches across the A2 stub
check-pin-stubs-test:
	@mkdir -p build/checks
	@CHECK_DEF=tests/cases/pin_stub_crossed.def $(LAYOUT) -log build/checks/pin_stubs_test.log flow/check_pin_stubs.tcl \
		> /dev/null 2>&1; $(call refused,check-pin-stubs-test,build/checks/pin_stubs_test.log,FAIL gate_a2 crosses pin A2 of gate)

ci: check-pin-stubs-test
