# Hachioji-NPD physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

ROOT := $(CURDIR)
OPENROAD ?= openroad
BUILD_ROOT ?= build
TILE := $(BUILD_ROOT)/npd_tile
TOP := $(BUILD_ROOT)/npd_top
export NPD_BUILD_ROOT := $(BUILD_ROOT)

# The platform sets DONT_USE_CELLS itself, so the additions go on make's
# command line. DFFHQx4 has no scan twin, and the RVT view is read only for
# the outside driver. After synthesis the scan flops and
# clock gates may be resized.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
export NPD_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE))

.PHONY: ci check-place check-place-bad early signoff-function place synth-tile floorplan-tile pdn-tile scan-tile place-tile abstract-tile \
        synth-top floorplan-top pdn-top scan-top place-top check-floorplan check-floorplan-bad \
        clean-tile clean-top

place: place-tile place-top

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile: $(TILE)/3_pdn.odb
scan-tile: $(TILE)/4_scan.odb
place-tile: $(TILE)/5_place.odb $(TILE)/5_place.png
abstract-tile: $(TILE)/views/npd_tile.lef $(TILE)/views/npd_tile_slow.lib

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb $(TOP)/5_place.png

# Synthesis (ORFS)
# Each level has its own work folder, and the netlist is copied out beside
# the stage databases. Only ORFS's netlist target runs, because its database
# step would need the tile's abstract at the top, and the own stages link the netlist.
# The work folder is cleared first, since ORFS does not see a changed
# configuration.
.SECONDEXPANSION:
$(BUILD_ROOT)/%/1_synth.v: flow/%/config.mk $$(wildcard flow/%/canonicalize.tcl) flow/npd_clock_gate_asap7.sv flow/rtl_files.py $$(shell python3 flow/rtl_files.py $$*)
	@mkdir -p $(BUILD_ROOT)/$*/logs
	@echo "== synthesis of $*, log in $(BUILD_ROOT)/$*/logs/1_synth.log"
	rm -rf $(BUILD_ROOT)/$*/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(ROOT)/$(BUILD_ROOT)/$*/orfs \
	    DONT_USE_CELLS="$(DONT_USE)" $(SYNTH_OVERRIDES) $(ROOT)/$(BUILD_ROOT)/$*/orfs/results/asap7/$*/base/1_2_yosys.v \
	    > $(BUILD_ROOT)/$*/logs/1_synth.log 2>&1
	cp $(BUILD_ROOT)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(BUILD_ROOT)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD_ROOT)/$*/synth_stat.txt
	python3 flow/cell_count.py $@ $* | tee $(BUILD_ROOT)/$*/cell_count.txt

# Own stages
# Every stage reads the database of the one before and writes its own, so a
# stage that changed restarts from there.
STAGE = mkdir -p $(BUILD_ROOT)/$(1)/logs && echo "== $(2) of $(1), log in $(BUILD_ROOT)/$(1)/logs/$(2).log" && \
    NPD_LEVEL=$(1) $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/$(2).tcl > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 || \
    { tail -20 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }

COMMON := flow/common.tcl constraints/npd_tile.func.sdc

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan_tile.tcl $(COMMON)
	@$(call STAGE,npd_tile,floorplan_tile)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb flow/pdn_tile.tcl $(COMMON)
	@$(call STAGE,npd_tile,pdn_tile)

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb flow/scan_swap.tcl $(COMMON)
	@$(call STAGE,npd_tile,scan_swap)

$(TILE)/5_place.odb: $(TILE)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/slots.tcl flow/tile_slices.tcl flow/pin_flops.tcl $(COMMON)
	@$(call STAGE,npd_tile,place)

# The tile's views come from the database that TILE_VIEW_DB names: its
# placement, which is enough for the top's placement in CI, or its final
# database (make signoff sets TILE_VIEW_DB=final.odb).
TILE_VIEW_DB ?= 5_place.odb
export NPD_VIEW_DB := $(TILE_VIEW_DB)

$(TILE)/views/npd_tile.lef: $(TILE)/$(TILE_VIEW_DB) flow/abstract_tile.tcl $(COMMON)
	@$(call STAGE,npd_tile,abstract_tile)

# One session a corner for the timing views
$(TILE)/views/npd_tile_slow.lib: $(TILE)/$(TILE_VIEW_DB) flow/tile_view.tcl $(COMMON)
	@mkdir -p $(TILE)/views
	@rm -f $(TILE)/views/npd_tile_insertion*.txt
	@for corner in ss ff tt; do \
	    echo "== timing view of npd_tile at $$corner, log in $(TILE)/logs/tile_view_$$corner.log"; \
	    NPD_LEVEL=npd_tile NPD_CORNERS=$$corner $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/tile_view.tcl \
	        > $(TILE)/logs/tile_view_$$corner.log 2>&1 || { tail -20 $(TILE)/logs/tile_view_$$corner.log; exit 1; }; \
	done
	@if [ "$(TILE_VIEW_DB)" = final.odb ]; then cat $(TILE)/views/npd_tile_insertion_*.txt > $(TILE)/views/npd_tile_insertion.txt; fi

TOP_COMMON := flow/common.tcl constraints/npd_top.func.sdc $(TILE)/views/npd_tile.lef $(TILE)/views/npd_tile_slow.lib

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan_top.tcl $(TOP_COMMON)
	@$(call STAGE,npd_top,floorplan_top)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn_top.tcl $(TOP_COMMON)
	@$(call STAGE,npd_top,pdn_top)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/scan_swap.tcl $(TOP_COMMON)
	@$(call STAGE,npd_top,scan_swap)

$(TOP)/5_place.odb: $(TOP)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/slots.tcl flow/pin_flops.tcl flow/top_strip.tcl $(TOP_COMMON)
	@$(call STAGE,npd_top,place)

# Layout images of the placed cells, coloured by unit, with the M5/M6 straps
$(BUILD_ROOT)/%/5_place.png: $(BUILD_ROOT)/%/5_place.odb flow/layout_image.tcl flow/layout_image.py
	@$(call STAGE,$*,layout_image)
	NPD_IMAGE_DIR=$(BUILD_ROOT)/$* klayout -zz -r flow/layout_image.py > $(BUILD_ROOT)/$*/logs/layout_image.py.log 2>&1
	@tail -1 $(BUILD_ROOT)/$*/logs/layout_image.py.log
	@rm -f $(BUILD_ROOT)/$*/5_place.def

# Floorplan and scan targets
CHECK = CHECK_BUILD=$(BUILD_ROOT) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_LEVEL=npd_tile $(CHECK)
	CHECK_LEVEL=npd_top $(CHECK)

# The check must fail on the broken settings in tests/cases/floorplan_bad,
# and on the placed top with its tiles spread to 10.08 um channels
BAD_TOP := $(BUILD_ROOT)/floorplan_bad/npd_top/5_place.odb

check-floorplan-bad: $(TOP)/5_place.odb
	@if CHECK_LEVEL=npd_tile CHECK_FLOW=tests/cases/floorplan_bad $(CHECK); then \
	    echo "check_floorplan passed a bad input"; exit 1; \
	else echo "check_floorplan failed on the bad input, as it must"; fi
	@BAD_SOURCE=$(TOP)/5_place.odb BAD_TARGET=$(BAD_TOP) $(OPENROAD) -no_init -exit tests/cases/floorplan_bad/wide_channels.tcl
	@if CHECK_LEVEL=npd_top CHECK_BUILD=$(BUILD_ROOT)/floorplan_bad $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	        > $(BUILD_ROOT)/floorplan_bad/check.log 2>&1; then \
	    echo "check_floorplan passed the top with wide channels"; exit 1; \
	elif grep "^FAIL .*channels between tiles over 10 um" $(BUILD_ROOT)/floorplan_bad/check.log; then \
	    echo "check_floorplan failed on the wide channels, as it must"; \
	else cat $(BUILD_ROOT)/floorplan_bad/check.log; echo "check_floorplan failed, but not on the channels"; exit 1; fi

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

# Placement checks: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies
PLACE_CHECK = NPD_BUILD_ROOT=$(BUILD_ROOT) $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/place_check.tcl

check-place: $(TILE)/5_place.odb $(TOP)/5_place.odb
	NPD_LEVEL=npd_tile $(PLACE_CHECK) > $(TILE)/logs/place_check.log 2>&1 || { grep -E "FAIL|Error" $(TILE)/logs/place_check.log; exit 1; }
	@grep -E "^(PASS|FAIL|==)" $(TILE)/logs/place_check.log
	NPD_LEVEL=npd_top $(PLACE_CHECK) > $(TOP)/logs/place_check.log 2>&1 || { grep -E "FAIL|Error" $(TOP)/logs/place_check.log; exit 1; }
	@grep -E "^(PASS|FAIL|==)" $(TOP)/logs/place_check.log

# The placement check must fail on a constraint that names no port
check-place-bad: $(TILE)/5_place.odb
	@if NPD_LEVEL=npd_tile NPD_EXTRA_SDC=tests/cases/place_check_bad/extra.sdc $(PLACE_CHECK) > $(TILE)/logs/place_check_bad.log 2>&1; then \
	    echo "place_check passed a bad input"; exit 1; \
	else grep "^FAIL" $(TILE)/logs/place_check_bad.log; echo "place_check failed on the bad input, as it must"; fi

# Sign-off groups that need only the sources, at both levels
signoff-function:
	signoff run signoff/npd_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_ROOT)/ci/npd_tile-function
	signoff run signoff/npd_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_ROOT)/ci/npd_top-function

# Early sign-off on the placed databases
early: $(TILE)/5_place.odb $(TOP)/5_place.odb
	signoff run signoff/npd_tile.toml --early $(TILE)/5_place.odb -j 4 --out $(BUILD_ROOT)/ci/npd_tile-early
	signoff run signoff/npd_top.toml --early $(TOP)/5_place.odb -j 4 --out $(BUILD_ROOT)/ci/npd_top-early

# Continuous integration
ci:
	python3 model/test_model.py
	$(MAKE) signoff-function
	$(MAKE) place-tile abstract-tile place-top
	$(MAKE) check-place check-place-bad
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad

# Clock tree and routing of the tile
.PHONY: cts-tile grt-tile route-tile

cts-tile: $(TILE)/6_cts.odb
grt-tile: $(TILE)/7_grt.odb
route-tile: $(TILE)/8_route.odb

$(TILE)/6_cts.odb: $(TILE)/5_place.odb flow/cts.tcl $(COMMON)
	@$(call STAGE,npd_tile,cts)

$(TILE)/7_grt.odb: $(TILE)/6_cts.odb flow/grt.tcl $(COMMON)
	@$(call STAGE,npd_tile,grt)

$(TILE)/8_route.odb: $(TILE)/7_grt.odb flow/route.tcl $(COMMON)
	@$(call STAGE,npd_tile,route)

# Further stages and the project's own checks
include $(sort $(wildcard mk/*.mk))
