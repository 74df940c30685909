# Timing ECO, fill, final views and GDS

.PHONY: eco-tile finish-tile gds-tile views-tile eco-top finish-top gds-top

eco-tile: $(TILE)/9_eco.odb
finish-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
views-tile: $(TILE)/views/npd_tile.lef $(TILE)/views/npd_tile_slow.lib
eco-top: $(TOP)/9_eco.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(BUILD_ROOT)/%/9_eco.odb: $(BUILD_ROOT)/%/8_route.odb flow/eco.tcl flow/eco_route.tcl
	@$(call STAGE,$*,eco)

# The netlist, DEF, SPEF and SDC are written with the final database.
# FINAL_FROM names the routed database that is finished, the ECO's by
# default.
FINAL_FROM ?= 9_eco.odb
export NPD_ROUTED := $(FINAL_FROM)
$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/$(FINAL_FROM) flow/finish.tcl
	@$(call STAGE,$*,finish)

# GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. The SRAM stand-ins have no layout, and the top takes the
# tile's own GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE)/views/npd_tile.lef

define GDS_MERGE
	@echo "== GDS of $(1), log in $(BUILD_ROOT)/$(1)/logs/gds.log"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD_ROOT)/$(1)/klayout.lyt --lef-files $(2) --reference-dir $(BUILD_ROOT)/$(1) \
	    > $(BUILD_ROOT)/$(1)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD_ROOT)/$(1)/final.def \
	    -rd in_files="$(3)" -rd seal_file="" -rd out_file=$(BUILD_ROOT)/$(1)/final.gds \
	    -rd tech_file=$(BUILD_ROOT)/$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_ROOT)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/logs/gds.log; exit 1; }
	@if grep -q "ERROR" $(BUILD_ROOT)/$(1)/logs/gds.log; then grep ERROR $(BUILD_ROOT)/$(1)/logs/gds.log | head; rm -f $(BUILD_ROOT)/$(1)/final.gds; exit 1; fi
endef

$(TILE)/final.gds: $(TILE)/final.odb
	$(call GDS_MERGE,npd_tile,$(GDS_LEFS),$(GDS_CELLS))

$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds
	$(call GDS_MERGE,npd_top,$(GDS_LEFS) $(TOP_GDS_LEFS),$(GDS_CELLS) $(abspath $(TILE)/final.gds))

# Routed layout picture, drawn from the GDS
$(BUILD_ROOT)/%/final.png: $(BUILD_ROOT)/%/final.gds flow/gds_image.py
	NPD_GDS=$< NPD_IMAGE=$@ klayout -zz -r flow/gds_image.py

# Routed top by net class, drawn from the DEF: tiles, SRAMs and strip as
# boxes, the tile clock nets, and the M7 of every other net
$(TOP)/final_nets.png: $(TOP)/final.odb flow/net_image.py
	NPD_DEF=$(TOP)/final.def NPD_IMAGE=$@ NPD_IMAGE_SIZE=700 klayout -zz -r flow/net_image.py
