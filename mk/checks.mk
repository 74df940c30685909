# Project target checks

CHECKS_DIR := $(BUILD_ROOT)/checks
TILE_FINAL_DB ?= $(TILE)/final.odb
TILE_FINAL_SPEF ?= $(TILE)/final.spef
TOP_FINAL_DB ?= $(TOP)/final.odb
TOP_FINAL_SPEF ?= $(TOP)/final.spef
TILE_FLOORPLAN_DB ?= $(TILE)/3_pdn.odb
TILE_INSERTION ?= $(TILE)/views/npd_tile_insertion.txt
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600

# Tool banners and library notes go to the log only
CHECK_NOISE := ^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO|\[WARNING|  [A-Za-z])

CHECK_TOOL = NUM_CORES=$(CHECK_THREADS) NPD_BUILD_ROOT=$(BUILD_ROOT) $(OPENROAD) -threads $(CHECK_THREADS) -no_init -exit

# Shell helpers for the recipes
# run KIND NAME COMMAND... runs one session with its log in CHECKS_DIR and
# shows the check's own lines as they come. It fails with the cause on a
# time-out, a crash or an error exit, and for KIND verdict also when the
# log holds no PASS line. expect_fail NAME PATTERN COMMAND... passes only
# when the command fails with a FAIL line that matches PATTERN.
CHECK_SHELL = run() { \
        kind=$$1; name=$$2; shift 2; log=$(CHECKS_DIR)/$$name.log; mkdir -p $(CHECKS_DIR); \
        echo "== $$name, log in $$log"; \
        { timeout $(CHECK_TIMEOUT) "$$@"; echo $$? > $$log.status; } 2>&1 | tee $$log | grep -v -E '$(CHECK_NOISE)'; \
        status=$$(cat $$log.status); rm -f $$log.status; \
        if [ "$$status" = 124 ]; then echo "FAIL $$name timed out after $(CHECK_TIMEOUT) s"; return 1; fi; \
        if [ "$$status" -gt 128 ]; then echo "FAIL $$name crashed with signal $$((status - 128))"; return 1; fi; \
        if [ "$$status" != 0 ]; then grep -q '^FAIL' $$log || echo "FAIL $$name stopped with exit code $$status, see $$log"; return 1; fi; \
        if [ "$$kind" = verdict ] && ! grep -q '^PASS' $$log; then echo "FAIL $$name ended without a PASS line"; return 1; fi; \
        return 0; \
    }; \
    expect_fail() { \
        name=$$1; pattern=$$2; shift 2; \
        if run verdict $$name "$$@"; then echo "$$name passed a bad input"; return 1; fi; \
        line=$$(grep -E "^FAIL .*$$pattern" $(CHECKS_DIR)/$$name.log | head -1); \
        if [ -z "$$line" ]; then echo "$$name failed, but not on its bad input, see $(CHECKS_DIR)/$$name.log"; return 1; fi; \
        echo "$$name failed on its bad input, as it must: $$line"; \
    }

.PHONY: checks checks-bad check-vt check-utilization check-slices check-clock-skew check-over-array \
        check-vt-bad check-utilization-bad check-slices-bad check-clock-skew-bad check-over-array-bad

# Final databases
checks:
	@failed=""; \
	for check in vt utilization slices clock-skew over-array; do \
	    $(MAKE) --no-print-directory check-$$check || failed="$$failed check-$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: all five"

check-vt:
	@$(CHECK_SHELL); \
	run verdict vt-tile env CHECK_LEVEL=npd_tile CHECK_DB=$(TILE_FINAL_DB) $(CHECK_TOOL) scripts/check_vt.tcl; tile=$$?; \
	run verdict vt-top env CHECK_LEVEL=npd_top CHECK_DB=$(TOP_FINAL_DB) $(CHECK_TOOL) scripts/check_vt.tcl; top=$$?; \
	[ $$tile = 0 ] && [ $$top = 0 ]

check-utilization:
	@$(CHECK_SHELL); \
	run verdict utilization env CHECK_DB=$(TILE_FINAL_DB) CHECK_FLOORPLAN_DB=$(TILE_FLOORPLAN_DB) \
	    $(CHECK_TOOL) scripts/check_utilization.tcl

check-slices:
	@$(CHECK_SHELL); \
	run verdict slices env CHECK_DB=$(TILE_FINAL_DB) CHECK_REPORT=$(CHECKS_DIR)/slices.txt \
	    $(CHECK_TOOL) scripts/check_slices.tcl

# One session a corner for the top, and for the tile unless its views
# carry the insertion delay
check-clock-skew:
	@$(CHECK_SHELL); \
	results=$(CHECKS_DIR)/clock_skew; rm -rf $$results; mkdir -p $$results; \
	insertion=$(TILE_INSERTION); \
	if [ ! -f $$insertion ]; then \
	    echo "== no $$insertion, measuring the tile's insertion delay"; \
	    insertion=$$results/npd_tile_insertion.txt; \
	    for corner in ss ff tt; do \
	        run step clock-skew-tile-$$corner env CHECK_STEP=tile CHECK_CORNER=$$corner CHECK_TILE_DB=$(TILE_FINAL_DB) \
	            CHECK_TILE_SPEF=$(TILE_FINAL_SPEF) CHECK_OUT=$$results/insertion_$$corner.txt \
	            $(CHECK_TOOL) scripts/check_clock_skew.tcl || exit 1; \
	        cat $$results/insertion_$$corner.txt >> $$insertion; \
	    done; \
	fi; \
	for corner in ss ff tt; do \
	    run step clock-skew-top-$$corner env CHECK_STEP=top CHECK_CORNER=$$corner CHECK_DB=$(TOP_FINAL_DB) \
	        CHECK_SPEF=$(TOP_FINAL_SPEF) CHECK_OUT=$$results/top_$$corner.txt \
	        $(CHECK_TOOL) scripts/check_clock_skew.tcl || exit 1; \
	done; \
	run verdict clock-skew env CHECK_STEP=summary CHECK_INSERTION=$$insertion CHECK_RESULTS=$$results \
	    $(CHECK_TOOL) scripts/check_clock_skew.tcl

check-over-array:
	@$(CHECK_SHELL); \
	run verdict over-array env CHECK_DB=$(TOP_FINAL_DB) CHECK_SPEF=$(TOP_FINAL_SPEF) CHECK_REPORT=$(CHECKS_DIR)/over_array.txt \
	    $(CHECK_TOOL) scripts/check_over_array.tcl

# Bad inputs, on which every check must fail
checks-bad:
	@failed=""; \
	for check in vt utilization slices clock-skew over-array; do \
	    $(MAKE) --no-print-directory check-$$check-bad || failed="$$failed check-$$check-bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks-bad:$$failed"; exit 1; fi; \
	echo "PASS checks-bad: every check failed on its bad input"

check-vt-bad:
	@$(CHECK_SHELL); \
	expect_fail vt-bad "SLVT share" env CHECK_LEVEL=npd_tile CHECK_DB=tests/cases/vt_bad/npd_tile.def \
	    $(CHECK_TOOL) scripts/check_vt.tcl

check-utilization-bad:
	@$(CHECK_SHELL); \
	expect_fail utilization-bad "utilization .* over the limit" env CHECK_DB=tests/cases/utilization_bad/npd_tile.def \
	    CHECK_FLOORPLAN_DB=tests/cases/utilization_bad/npd_tile.def $(CHECK_TOOL) scripts/check_utilization.tcl

check-slices-bad:
	@$(CHECK_SHELL); \
	expect_fail slices-bad "out of their bands" env CHECK_DB=tests/cases/slices_bad/npd_tile.def \
	    CHECK_REPORT=$(CHECKS_DIR)/slices_bad.txt $(CHECK_TOOL) scripts/check_slices.tcl

# A tile 31 ps late at SS, and a line that does not parse
check-clock-skew-bad:
	@$(CHECK_SHELL); \
	expect_fail clock-skew-bad "inter-tile skew over" env CHECK_STEP=summary \
	    CHECK_INSERTION=tests/cases/clock_skew_bad/npd_tile_insertion.txt CHECK_RESULTS=tests/cases/clock_skew_bad \
	    $(CHECK_TOOL) scripts/check_clock_skew.tcl || exit 1; \
	expect_fail clock-skew-parse-bad "cannot parse line 2" env CHECK_STEP=summary \
	    CHECK_INSERTION=tests/cases/clock_skew_bad/malformed_insertion.txt CHECK_RESULTS=tests/cases/clock_skew_bad \
	    $(CHECK_TOOL) scripts/check_clock_skew.tcl

# One net too long, off M7 over the tiles and too slow. The case reads the
# tile's LEF and slow view from the build.
check-over-array-bad:
	@$(CHECK_SHELL); \
	expect_fail over-array-bad "kinds of miss" env CHECK_DB=tests/cases/over_array_bad/npd_top.def \
	    CHECK_SPEF=tests/cases/over_array_bad/npd_top.spef CHECK_SDC=tests/cases/over_array_bad/npd_top.sdc \
	    CHECK_REPORT=$(CHECKS_DIR)/over_array_bad.txt $(CHECK_TOOL) scripts/check_over_array.tcl && \
	for miss in "run over tiles off M7" "longer than the limit" "too slow a far-end slew"; do \
	    grep -q "miss: 1 nets .*$$miss, for example far_net" $(CHECKS_DIR)/over-array-bad.log || \
	        { echo "over-array-bad did not report: $$miss"; exit 1; }; \
	done; \
	echo "over-array-bad reported all three misses of far_net"
