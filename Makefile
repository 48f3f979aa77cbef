# Trumpeter-TILE implementation: synthesis and layout of the tile and the
# array top, by level and stage. The tools' own commands are in tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS
SHELL := /bin/bash
OPENROAD := openroad -no_splash -threads $(THREADS) -exit

# RTL, package first
COMMON_RTL := rtl/common/trumpeter_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_2ff.sv
TILE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))
KIT := $(FLOW_HOME)/platforms/asap7

# Stamps. A stage reruns when the content of its inputs changes, not their
# dates: each stage hashes its inputs (and its settings) into a stamp that is
# rewritten only when the hash moves, and the stage's outputs depend on the stamp.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage runs one script and keeps its log
define layout
	@mkdir -p build/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$(LAYOUT) -log build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
		|| { tail -40 build/$(1)/logs/$(2).log; exit 1; }
endef

FLOW_COMMON := flow/common.tcl flow/platform.tcl

.PHONY: FORCE all synth floorplan place tile-synth tile-floorplan tile-place \
	array_top-synth array_top-floorplan array_top-place check-floorplan check-floorplan-top \
	check-floorplan-test check-floorplan-top-test tile-equivalence tile-pictures ci-flow ci ci-early clean-flow
FORCE:

all: place

synth: tile-synth array_top-synth
floorplan: tile-floorplan array_top-floorplan
place: tile-place array_top-place

# ---------------------------------------------------------------- tile

# Modules of at least this many gates keep their names through synthesis
KEEP_MIN_SIZE := 400

build/tile/stamps/synth: $(TILE_RTL) constraints/tile_func.sdc tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,keep=$(KEEP_MIN_SIZE))

build/tile/synth.v: build/tile/stamps/synth
	@mkdir -p build/tile/logs
	@echo "synthesis: tile"
	@SYNTH_TOP=tile SYNTH_OUT=build/tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/tile_func.sdc \
		SYNTH_MACRO_LIBS= SYNTH_BLACKBOXES= SYNTH_KEEP_MIN_SIZE=$(KEEP_MIN_SIZE) \
		$(call SYNTHESIZE,build/tile) > build/tile/logs/synth.log 2>&1 \
		|| { tail -40 build/tile/logs/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,build/tile/logs/synth.log)

TILE_FLOW := $(FLOW_COMMON) flow/tile.tcl constraints/tile_func.sdc

build/tile/stamps/floorplan: build/tile/synth.v $(TILE_FLOW) flow/tile/floorplan.tcl flow/scan_swap.tcl FORCE
	$(call stamp)
build/tile/floorplan.odb: build/tile/stamps/floorplan
	$(call layout,tile,floorplan)

build/tile/stamps/grid: build/tile/floorplan.odb $(TILE_FLOW) flow/tile/grid.tcl FORCE
	$(call stamp)
build/tile/grid.odb: build/tile/stamps/grid
	$(call layout,tile,grid)

build/tile/stamps/pins: build/tile/grid.odb $(TILE_FLOW) flow/tile/pins.tcl FORCE
	$(call stamp)
build/tile/pins.odb: build/tile/stamps/pins
	$(call layout,tile,pins)

build/tile/stamps/place: build/tile/pins.odb $(TILE_FLOW) flow/tile/place.tcl flow/scan_stitch.tcl flow/report_place.tcl FORCE
	$(call stamp)
build/tile/place.odb: build/tile/stamps/place
	$(call layout,tile,place)
	@grep -h -E "^(place|scan):" build/tile/logs/place.log

tile-synth: build/tile/synth.v
tile-floorplan: build/tile/pins.odb
tile-place: build/tile/place.odb

# Equivalence of the placed netlist with the RTL, scan outputs aside
tile-equivalence: build/tile/place.odb
	@$(call EQUIVALENCE_JOB,tile,$(TILE_RTL),build/tile/place.v)

tile-pictures: build/tile/place.odb
	@for stage in grid pins place; do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/tile/$$stage.def PICTURE_PNG=build/tile/$$stage.png PICTURE_LEFS= \
			$(OPENROAD) flow/picture.tcl > build/tile/logs/picture_$$stage.log 2>&1 && echo "picture: build/tile/$$stage.png"; \
	done

# The committed pictures of the routed levels in doc/images
.PHONY: pictures
pictures: build/tile/final.def build/array_top/final.def build/tile/views/tile_final.lef flow/floorplan_picture.py
	@python3 flow/floorplan_picture.py --units --def build/tile/final.def --tech $(KIT)/KLayout/asap7.lyt \
		$(foreach lef,$(GDS_LEFS),--lef $(lef)) --width 1200 --out doc/images/tile_units.png \
		> build/tile/logs/picture_final.log 2>&1 || { grep -v "^Warning" build/tile/logs/picture_final.log | tail -20; exit 1; }
	@grep -h "^picture:" build/tile/logs/picture_final.log
	@python3 flow/floorplan_picture.py --def build/array_top/final.def --tech $(KIT)/KLayout/asap7.lyt \
		$(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) --width 1200 --out doc/images/array_top_routed.png \
		> build/array_top/logs/picture_final.log 2>&1 || { grep -v "^Warning" build/array_top/logs/picture_final.log | tail -20; exit 1; }
	@grep -h "^picture:" build/array_top/logs/picture_final.log

# ---------------------------------------------------------------- array top

TOP_MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram_256x128.lib

build/array_top/stamps/synth: $(TOP_RTL) constraints/array_top_func.sdc tools/synth.tcl flow/platform.tcl FORCE
	$(call stamp,keep=$(KEEP_MIN_SIZE) boxes=tile)

build/array_top/synth.v: build/array_top/stamps/synth
	@mkdir -p build/array_top/logs
	@echo "synthesis: array_top"
	@SYNTH_TOP=array_top SYNTH_OUT=build/array_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/array_top_func.sdc \
		SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES=tile SYNTH_KEEP_MIN_SIZE=$(KEEP_MIN_SIZE) \
		$(call SYNTHESIZE,build/array_top) > build/array_top/logs/synth.log 2>&1 \
		|| { tail -40 build/array_top/logs/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,build/array_top/logs/synth.log)

# The top is built on the routed tile's abstract and timing views
TILE_VIEWS := build/tile/views/tile_final.lef $(foreach corner,slow fast typical,build/tile/views/tile_$(corner).lib)
TOP_FLOW := $(FLOW_COMMON) flow/array_top.tcl constraints/array_top_func.sdc $(TILE_VIEWS)

build/array_top/stamps/floorplan: build/array_top/synth.v $(TOP_FLOW) flow/array_top/floorplan.tcl flow/scan_swap.tcl FORCE
	$(call stamp)
build/array_top/floorplan.odb: build/array_top/stamps/floorplan
	$(call layout,array_top,floorplan)

build/array_top/stamps/grid: build/array_top/floorplan.odb $(TOP_FLOW) flow/array_top/grid.tcl FORCE
	$(call stamp)
build/array_top/grid.odb: build/array_top/stamps/grid
	$(call layout,array_top,grid)

build/array_top/stamps/place: build/array_top/grid.odb $(TOP_FLOW) flow/array_top/place.tcl flow/array_top/scan.tcl flow/report_place.tcl FORCE
	$(call stamp)
build/array_top/place.odb: build/array_top/stamps/place
	$(call layout,array_top,place)
	@grep -h -E "^(place|scan):" build/array_top/logs/place.log

array_top-synth: build/array_top/synth.v
array_top-floorplan: build/array_top/grid.odb
array_top-place: build/array_top/place.odb

# ---------------------------------------------------------------- checks

# The placed tile and the flow's settings against the floorplan and scan targets
check-floorplan: build/tile/place.odb
	@CHECK_LEVEL=tile CHECK_SETTINGS=flow/tile.tcl CHECK_DEF=build/tile/place.def CHECK_NETLIST=build/tile/synth.v \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep "^check-floorplan"; exit $${PIPESTATUS[0]}

# The placed top against the macro orientation, channel and chain targets
check-floorplan-top: build/array_top/place.odb
	@CHECK_LEVEL=array_top CHECK_SETTINGS=flow/array_top.tcl CHECK_DEF=build/array_top/place.def CHECK_NETLIST=build/array_top/synth.v \
		$(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep "^check-floorplan"; exit $${PIPESTATUS[0]}

# The check must refuse settings with the E and W pins on the wrong layer
check-floorplan-test: build/tile/place.odb
	@if CHECK_LEVEL=tile CHECK_SETTINGS=tests/cases/tile_settings_wrong_pin_layer.tcl CHECK_DEF=build/tile/place.def \
		CHECK_NETLIST=build/tile/synth.v $(OPENROAD) flow/check_floorplan.tcl > build/tile/logs/check_test.log 2>&1; \
		then echo "check-floorplan-test: the wrong pin layer passed"; exit 1; \
		else grep "FAIL" build/tile/logs/check_test.log; echo "check-floorplan-test: refused as it should be"; fi

# The top's check must refuse a placement with one SRAM turned by 90 degrees
check-floorplan-top-test: build/array_top/place.odb
	@sed -E '0,/(fakeram_256x64 \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)) [A-Z]+ ;/s//\1 W ;/' \
		build/array_top/place.def > build/array_top/logs/check_test_turned.def
	@if CHECK_LEVEL=array_top CHECK_SETTINGS=flow/array_top.tcl CHECK_DEF=build/array_top/logs/check_test_turned.def \
		CHECK_NETLIST=build/array_top/synth.v $(OPENROAD) flow/check_floorplan.tcl > build/array_top/logs/check_test.log 2>&1; \
		then echo "check-floorplan-top-test: a turned SRAM passed"; exit 1; \
		else grep "is turned" build/array_top/logs/check_test.log || { echo "check-floorplan-top-test: refused for another reason"; exit 1; }; \
		echo "check-floorplan-top-test: refused as it should be"; fi

# What CI runs of the flow: the tile through placement, its checks and the
# equivalence of the placed netlist
ci-flow: tile-place check-floorplan check-floorplan-test tile-equivalence

# The README's test command
ci: ci-signoff ci-flow ci-early unit

# Sign-off's early run on each level: constraints, exceptions and taps, on the
# placed tile and on the top's synthesized netlist
ci-early: build/tile/place.odb build/array_top/synth.v
	signoff run signoff/tile.toml --early build/tile/place.def
	signoff run signoff/array_top.toml --early build/array_top/synth.v

clean-flow:
	rm -rf build/tile build/array_top

# Rules of the bench and the simulator, kept beside the flow's
-include $(sort $(wildcard mk/*.mk)) tools/sim.mk
