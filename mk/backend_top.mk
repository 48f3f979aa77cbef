# Array top back end: clock trees, routing, ECO, finishing, GDS and the views
# for the chip, on the routed tile's views

TOP_BACKEND := $(FLOW_COMMON) flow/array_top.tcl constraints/array_top_func.sdc flow/array_top/backend.tcl $(TILE_VIEWS)

.PHONY: array_top-cts array_top-route array_top-balance array_top-eco array_top-finish array_top-gds array_top-views array_top-backend

build/array_top/stamps/cts: build/array_top/place.odb $(TOP_BACKEND) flow/array_top/cts.tcl FORCE
	$(call stamp)
build/array_top/cts.odb: build/array_top/stamps/cts
	$(call layout,array_top,cts)
	@grep -h -E "^(tree|cts):" build/array_top/logs/cts.log

build/array_top/stamps/route: build/array_top/cts.odb $(TOP_BACKEND) flow/array_top/route.tcl FORCE
	$(call stamp)
build/array_top/route.odb: build/array_top/stamps/route
	$(call layout,array_top,route)
	@grep -h -E "^(global_route|repair|route):|DRT-9910" build/array_top/logs/route.log

# Clock balance on the routed wires: branches of the top resized or padded
# into the window of the tiles' registers, and routed again
build/array_top/stamps/balance: build/array_top/route.odb $(TOP_BACKEND) flow/array_top/balance.tcl FORCE
	$(call stamp)
build/array_top/balance.odb: build/array_top/stamps/balance
	$(call layout,array_top,balance)
	@grep -h -E "^balance: (round|no move|setup|clk|[0-9])" build/array_top/logs/balance.log

build/array_top/stamps/eco: build/array_top/balance.odb $(TOP_BACKEND) flow/array_top/eco.tcl flow/pin_stubs.tcl FORCE
	$(call stamp)
build/array_top/eco.odb: build/array_top/stamps/eco
	$(call layout,array_top,eco)
	@grep -h -E "^eco:" build/array_top/logs/eco.log

# The DEF, netlist, parasitics and SDC that sign-off reads
build/array_top/stamps/finish: build/array_top/eco.odb $(TOP_BACKEND) flow/array_top/finish.tcl FORCE
	$(call stamp)
build/array_top/final.def: build/array_top/stamps/finish
	$(call layout,array_top,finish)
	@grep -h -E "^(finish|final):" build/array_top/logs/finish.log

# GDS with the tile's own GDS as a cell. The SRAMs have no layout in the kit
# and stay empty cells.
TOP_GDS_LEFS = $(GDS_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef build/tile/views/tile_final.lef

build/array_top/stamps/gds: build/array_top/final.def build/tile/final.gds build/tile/views/tile_final.lef flow/gds.py flow/platform.tcl FORCE
	$(call stamp)
build/array_top/final.gds: build/array_top/stamps/gds
	@echo "gds: array_top"
	@python3 flow/gds.py --def build/array_top/final.def --tech $(KIT)/KLayout/asap7.lyt \
		$(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--cells $(gds)) --block build/tile/final.gds \
		--blackbox 'fakeram_*' --out $@ > build/array_top/logs/gds.log 2>&1 || { tail -20 build/array_top/logs/gds.log; exit 1; }
	@grep -h "^gds:" build/array_top/logs/gds.log

# Timing views, one corner a session, and the abstract with the slow one
build/array_top/stamps/views: build/array_top/final.def $(FLOW_COMMON) flow/array_top.tcl constraints/array_top_func.sdc \
		$(TILE_VIEWS) flow/array_top/views.tcl FORCE
	$(call stamp)
build/array_top/views/array_top_%.lib: build/array_top/stamps/views
	@mkdir -p build/array_top/logs
	@echo "layout: array_top views $*"
	@VIEW_CORNER=$* $(LAYOUT) -log build/array_top/logs/views_$*.log flow/array_top/views.tcl > /dev/null 2>&1 \
		|| { tail -40 build/array_top/logs/views_$*.log; exit 1; }
build/array_top/views/array_top_final.lef: build/array_top/views/array_top_slow.lib

array_top-cts: build/array_top/cts.odb
array_top-route: build/array_top/route.odb
array_top-balance: build/array_top/balance.odb
array_top-eco: build/array_top/eco.odb
array_top-finish: build/array_top/final.def
array_top-gds: build/array_top/final.gds
array_top-views: $(foreach corner,$(VIEW_CORNERS),build/array_top/views/array_top_$(corner).lib) build/array_top/views/array_top_final.lef
array_top-backend: array_top-gds array_top-views

# Bump feed points for sign-off's IR analysis, from the top's grid. The output
# is committed, so this runs by hand after a change to the grid. The bump
# pitch is the specification's 50 um.
.PHONY: bumps
bumps: build/array_top/grid.odb
	python3 scripts/bump_sources.py --def build/array_top/grid.def --pitch 50 --out signoff/array_top.bumps.toml
