# Hand-off views of the top and of the tile

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_VIEWS ?= handoff
HANDOFF_SIGNOFF ?= $(BUILD_ROOT)/signoff
HANDOFF_ALLOW_UNSIGNED ?= 0
HANDOFF_THREADS ?= 4

# Inputs of each level
# A stage database can stand in for a trial run, and the manifest then
# says that the files are no hand-off.
TILE_HANDOFF_DB ?= $(TILE)/final.odb
TILE_HANDOFF_SPEF ?= $(TILE)/final.spef
TILE_HANDOFF_GDS ?= $(TILE)/final.gds
TILE_HANDOFF_LEF ?= $(TILE)/views/npd_tile.lef
TILE_HANDOFF_CHAINS ?= $(TILE)/scan_chains.txt
TOP_HANDOFF_DB ?= $(TOP)/final.odb
TOP_HANDOFF_SPEF ?= $(TOP)/final.spef
TOP_HANDOFF_GDS ?= $(TOP)/final.gds
TOP_HANDOFF_CHAINS ?= $(TOP)/scan_chains.txt
HANDOFF_TILE_VIEWS := $(TILE)/views

HANDOFF_TOOL = NPD_BUILD_ROOT=$(BUILD_ROOT) NUM_CORES=$(HANDOFF_THREADS) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit

# Shell helpers for the recipes
# session LEVEL NAME COMMAND... runs one tool session with its log in the
# level's logs folder and shows the tail of the log when it fails.
# need PATH... fails on the first input that does not exist.
HANDOFF_SHELL = session() { \
        level=$$1; name=$$2; shift 2; log=$(HANDOFF_DIR)/$$level/logs/$$name.log; \
        echo "== $$name of $$level, log in $$log"; \
        "$$@" > $$log 2>&1 || { tail -15 $$log; echo "HANDOFF FAIL $$level: $$name stopped, see $$log"; return 1; }; \
    }; \
    need() { \
        for path in "$$@"; do \
            [ -e "$$path" ] || { echo "HANDOFF FAIL: missing $$path"; return 1; }; \
        done; \
    }

.PHONY: handoff handoff-tile handoff-top handoff-commit-views check-top-liberty check-top-liberty-bad

handoff: handoff-tile handoff-top

# One level: sign-off status, layout and parasitics, netlists and
# abstract, a timing view a corner, scan description, constraints and
# manifest. $(1) level, $(2) database, $(3) SPEF, $(4) GDS, $(5) chain list.
define HANDOFF_LEVEL
	@$(HANDOFF_SHELL); out=$(HANDOFF_DIR)/$(1); \
	need $(2) $(3) $(4) $(5) || exit 1; \
	python3 flow/handoff_manifest.py signoff --level $(1) --database $(2) \
	    --report $(HANDOFF_SIGNOFF)/$(1)/report.json --allow-unsigned $(HANDOFF_ALLOW_UNSIGNED) || exit 1; \
	rm -rf $$out; mkdir -p $$out/logs; \
	echo "== layout and parasitics of $(1)"; \
	cp $(4) $$out/$(1).gds && cp $(3) $$out/$(1).spef || exit 1; \
	session $(1) physical env NPD_LEVEL=$(1) NPD_CORNERS=ss HANDOFF_DB=$(2) HANDOFF_LEF=$(TILE_HANDOFF_LEF) \
	    HANDOFF_OUT=$$out $(HANDOFF_TOOL) flow/handoff_physical.tcl || exit 1; \
	grep "^== [MV]" $$out/logs/physical.log; \
	for corner in ss tt ff; do \
	    session $(1) view_$$corner env NPD_LEVEL=$(1) NPD_CORNERS=$$corner HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) \
	        HANDOFF_OUT=$$out $(HANDOFF_TOOL) flow/handoff_view.tcl || exit 1; \
	    grep "^== .*lib$$" $$out/logs/view_$$corner.log; \
	done; \
	header=$$(python3 flow/handoff_manifest.py header --database $(2)) || exit 1; \
	netlists=$$out/$(1).v; \
	if [ $(1) = npd_top ]; then netlists="$$netlists $(HANDOFF_DIR)/npd_tile/npd_tile.v"; fi; \
	session $(1) scan python3 flow/handoff_scan.py --level $(1) --netlist $$netlists --chains $(5) \
	    --func-sdc constraints/$(1).func.sdc --shift-sdc constraints/$(1).shift.sdc \
	    --header "$$header" --out $$out/$(1).scan.json || exit 1; \
	grep "^\[handoff_scan\]" $$out/logs/scan.log; \
	python3 flow/handoff_manifest.py finish --level $(1) --database $(2) --report $(HANDOFF_SIGNOFF)/$(1)/report.json \
	    --dir $$out --gds $(4) --spef $(3) --tile-views $(HANDOFF_TILE_VIEWS)
endef

# The tile's hand-off abstract is its own view, so it must be newer than
# the database it stands for.
handoff-tile:
	@test -f $(TILE_HANDOFF_LEF) && test $(TILE_HANDOFF_LEF) -nt $(TILE_HANDOFF_DB) || \
	    { echo "HANDOFF FAIL npd_tile: $(TILE_HANDOFF_LEF) is missing or older than $(TILE_HANDOFF_DB), run make TILE_VIEW_DB=final.odb views-tile"; exit 1; }
	$(call HANDOFF_LEVEL,npd_tile,$(TILE_HANDOFF_DB),$(TILE_HANDOFF_SPEF),$(TILE_HANDOFF_GDS),$(TILE_HANDOFF_CHAINS))

# The top reads the tile's timing views, and its scan chains run through
# the tile's hand-off netlist.
handoff-top: handoff-tile
	@for view in slow typical fast; do \
	    lib=$(HANDOFF_TILE_VIEWS)/npd_tile_$$view.lib; \
	    test -f $$lib && test $$lib -nt $(TILE_HANDOFF_DB) || \
	        { echo "HANDOFF FAIL npd_top: $$lib is missing or older than $(TILE_HANDOFF_DB), run make TILE_VIEW_DB=final.odb views-tile"; exit 1; }; \
	done
	$(call HANDOFF_LEVEL,npd_top,$(TOP_HANDOFF_DB),$(TOP_HANDOFF_SPEF),$(TOP_HANDOFF_GDS),$(TOP_HANDOFF_CHAINS))

# Copy the small text views into the folder that the project commits
handoff-commit-views:
	@for level in npd_tile npd_top; do \
	    out=$(HANDOFF_DIR)/$$level; \
	    files="$$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib \
	        $$level.func.sdc $$level.shift.sdc $$level.scan.json $$level.manifest.txt"; \
	    for name in $$files; do \
	        test -f $$out/$$name || { echo "missing $$out/$$name, run make handoff"; exit 1; }; \
	    done; \
	    mkdir -p $(HANDOFF_VIEWS)/$$level; \
	    for name in $$files; do cp $$out/$$name $(HANDOFF_VIEWS)/$$level/$$name; done; \
	    echo "== $$level: $$(echo $$files | wc -w) views copied to $(HANDOFF_VIEWS)/$$level"; \
	done

# Top Liberty against the flat top
# One session a corner, on the top's netlist with the tiles by their
# timing views and the top's SPEF.
TOP_LIBERTY_DIR ?= $(HANDOFF_DIR)/npd_top
TOP_LIBERTY_NETLIST ?= $(TOP_LIBERTY_DIR)/npd_top.v
TOP_LIBERTY_SPEF ?= $(TOP_LIBERTY_DIR)/npd_top.spef
TOP_LIBERTY_TOOL = $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit

check-top-liberty:
	@$(CHECK_SHELL); failed=""; \
	for corner in ss ff; do \
	    view=$$(echo $$corner | sed 's/ss/slow/; s/ff/fast/'); \
	    run verdict top-liberty-$$corner env CHECK_CORNER=$$corner CHECK_TOP=npd_top \
	        CHECK_LIBERTY=$(TOP_LIBERTY_DIR)/npd_top_$$view.lib CHECK_NETLIST=$(TOP_LIBERTY_NETLIST) \
	        CHECK_SPEF=$(TOP_LIBERTY_SPEF) CHECK_SDC=constraints/npd_top.func.sdc \
	        CHECK_BLOCK_LIBERTY=$(HANDOFF_TILE_VIEWS)/npd_tile_$$view.lib \
	        CHECK_REPORT=$(CHECKS_DIR)/top_liberty_$$corner.txt \
	        $(TOP_LIBERTY_TOOL) scripts/check_top_liberty.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-top-liberty:$$failed"; exit 1; fi; \
	echo "PASS check-top-liberty: SS and FF"

# A small view with one arc scaled, against its own small design
TOP_LIBERTY_CASE := tests/cases/top_liberty_bad
check-top-liberty-bad:
	@$(CHECK_SHELL); \
	expect_fail top-liberty-bad "arcs outside the tolerance" env CHECK_CORNER=ss CHECK_TOP=liberty_case \
	    CHECK_LIBERTY=$(TOP_LIBERTY_CASE)/liberty_case_slow.lib CHECK_NETLIST=$(TOP_LIBERTY_CASE)/liberty_case.v \
	    CHECK_SPEF=$(TOP_LIBERTY_CASE)/liberty_case.spef CHECK_SDC=$(TOP_LIBERTY_CASE)/liberty_case.sdc \
	    CHECK_REPORT=$(CHECKS_DIR)/top_liberty_bad.txt $(TOP_LIBERTY_TOOL) scripts/check_top_liberty.tcl
