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

# Second ECO of the top (flow/top_fix.tcl): hold repair in one session a
# corner, each with that corner's own port references, setup repair at
# SS, then the route of every change. The top is finished from its
# database.
fix-top: $(TOP)/11_touch.odb
.PHONY: fix-top
FIX_SESSION = NPD_LEVEL=npd_top $(OPENROAD) -threads $(NUM_CORES) -no_init -exit flow/top_fix.tcl \
    > $(TOP)/logs/top_fix_$(1).log 2>&1 || { tail -20 $(TOP)/logs/top_fix_$(1).log; exit 1; }
$(TOP)/10_fix.odb: $(TOP)/9_eco.odb flow/top_fix.tcl flow/eco_route.tcl $(TOP_ROUTE_COMMON)
	@mkdir -p $(TOP)/logs; echo "== top_fix of npd_top, logs in $(TOP)/logs/top_fix_*.log"
	@NPD_FIX_STEP=hold NPD_CORNERS=ff NPD_FIX_FROM=9_eco.odb NPD_FIX_TO=10_fix_ff.odb $(call FIX_SESSION,ff)
	@NPD_FIX_STEP=hold NPD_CORNERS=tt NPD_FIX_FROM=10_fix_ff.odb NPD_FIX_TO=10_fix_tt.odb $(call FIX_SESSION,tt)
	@NPD_FIX_STEP=hold NPD_CORNERS=ss NPD_FIX_FROM=10_fix_tt.odb NPD_FIX_TO=10_fix_ss.odb $(call FIX_SESSION,ss)
	@NPD_FIX_STEP=route NPD_CORNERS="ss ff" NPD_FIX_FROM=10_fix_ss.odb $(call FIX_SESSION,route)
# Second round on the first round's extraction: hold repair with a 5 ps
# margin at FF, TT and SS, and the route of its few changes, to
# 11_touch.odb. The first round's route can take a repaired path below
# zero (-5.4 ps at SS in the whole build of 88f10a4), and this round
# repairs those paths alone.
TOUCH = NPD_FIX_SPEF=10_fix.spef NPD_FIX_MARGIN=5
$(TOP)/11_touch.odb: $(TOP)/10_fix.odb flow/top_fix.tcl flow/eco_route.tcl $(TOP_ROUTE_COMMON)
	@mkdir -p $(TOP)/logs; echo "== second round of top_fix of npd_top, logs in $(TOP)/logs/top_fix_touch_*.log"
	@$(TOUCH) NPD_FIX_STEP=hold NPD_CORNERS=ff NPD_FIX_FROM=10_fix.odb NPD_FIX_TO=11_touch_ff.odb $(call FIX_SESSION,touch_ff)
	@$(TOUCH) NPD_FIX_STEP=hold NPD_CORNERS=tt NPD_FIX_FROM=11_touch_ff.odb NPD_FIX_TO=11_touch_tt.odb $(call FIX_SESSION,touch_tt)
	@$(TOUCH) NPD_FIX_STEP=hold NPD_CORNERS=ss NPD_FIX_FROM=11_touch_tt.odb NPD_FIX_TO=11_touch_ss.odb $(call FIX_SESSION,touch_ss)
	@NPD_FIX_REROUTE=0 NPD_FIX_OUT=11_touch NPD_FIX_LOG=top_fix_touch_route NPD_FIX_STEP=route NPD_CORNERS="ss ff" \
	    NPD_FIX_FROM=11_touch_ss.odb $(call FIX_SESSION,touch_route)
# Port skew ECO (flow/top_skew.tcl): one delay buffer at the root of the
# res_queue's output-gate tree, whose res_data registers are the earliest
# port registers, routed on the routed top.
skew-top: $(TOP)/12_skew.odb
.PHONY: skew-top
$(TOP)/12_skew.odb: $(TOP)/11_touch.odb flow/top_skew.tcl flow/eco_route.tcl $(TOP_ROUTE_COMMON)
	@$(call STAGE,npd_top,top_skew)
# FINAL_FROM on the command line names another routed database.
TOP_FINAL_FROM ?= $(if $(filter command line,$(origin FINAL_FROM)),$(FINAL_FROM),12_skew.odb)
$(TOP)/final.odb: private export NPD_ROUTED := $(TOP_FINAL_FROM)
$(TOP)/final.odb: $(TOP)/$(TOP_FINAL_FROM) flow/finish.tcl
	@$(call STAGE,npd_top,finish)
