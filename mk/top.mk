# Clock tree and routing of the top
# Each stage restarts from the saved database of the one before. The
# tile's views are read through flow/common.tcl, so a new tile abstract
# or timing view reruns the top's tree as well.
.PHONY: cts-top grt-top route-top

TILE_INSERTION ?= $(TILE)/views/npd_tile_insertion.txt
export NPD_TILE_INSERTION := $(TILE_INSERTION)
TOP_ROUTE_COMMON := $(TOP_COMMON) flow/top_common.tcl $(wildcard $(TILE_INSERTION))

cts-top: $(TOP)/6_cts.odb
grt-top: $(TOP)/7_grt.odb
route-top: $(TOP)/8_route.odb

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/top_cts.tcl $(TOP_ROUTE_COMMON)
	@$(call STAGE,npd_top,top_cts)

$(TOP)/7_grt.odb: $(TOP)/6_cts.odb flow/top_grt.tcl $(TOP_ROUTE_COMMON)
	@$(call STAGE,npd_top,top_grt)

$(TOP)/8_route.odb $(TOP)/8_route.spef &: $(TOP)/7_grt.odb flow/top_route.tcl $(TOP_ROUTE_COMMON)
	@$(call STAGE,npd_top,top_route)

# The top's timing ECO has a script of its own (no utilization limit, tile
# clock figures). This rule takes the place of the pattern rule in
# mk/finish.mk for the top.
$(TOP)/9_eco.odb: $(TOP)/8_route.odb flow/top_eco.tcl flow/eco_route.tcl $(TOP_ROUTE_COMMON)
	@$(call STAGE,npd_top,top_eco)
