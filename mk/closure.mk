# Closure figures

CLOSURE_OUT ?= $(BUILD_ROOT)/closure
CLOSURE_TILE_DB ?= $(TILE)/final.odb
CLOSURE_TILE_SPEF ?= $(TILE)/final.spef
CLOSURE_FLAT ?= $(BUILD_ROOT)/flat
CLOSURE_SIGNOFF ?= $(BUILD_ROOT)/signoff
CLOSURE_THREADS ?= 4
CLOSURE_TIMEOUT ?= 3600
CLOSURE_PARTS := weights window neighbor latency limits

CLOSURE_TOOL = NUM_CORES=$(CLOSURE_THREADS) NPD_BUILD_ROOT=$(BUILD_ROOT) $(OPENROAD) -threads $(CLOSURE_THREADS) -no_init -exit

# Shell helper for the recipes
# part NAME COMMAND... runs one script with its log in CLOSURE_OUT and shows
# its own lines as they come. It fails with the cause on a time-out, a
# crash, an error exit or a log without the script's DONE line.
CLOSURE_SHELL = part() { \
        name=$$1; shift; log=$(CLOSURE_OUT)/$$name.log; mkdir -p $(CLOSURE_OUT); \
        echo "== closure $$name, log in $$log"; \
        { timeout $(CLOSURE_TIMEOUT) "$$@"; echo $$? > $$log.status; } 2>&1 | tee $$log | grep -v -E '$(CHECK_NOISE)'; \
        status=$$(cat $$log.status); rm -f $$log.status; \
        if [ "$$status" = 124 ]; then echo "FAIL $$name timed out after $(CLOSURE_TIMEOUT) s"; return 1; fi; \
        if [ "$$status" -gt 128 ]; then echo "FAIL $$name crashed with signal $$((status - 128))"; return 1; fi; \
        if [ "$$status" != 0 ]; then grep -q '^FAIL' $$log || echo "FAIL $$name stopped with exit code $$status, see $$log"; return 1; fi; \
        if ! grep -q "^DONE $$name" $$log; then echo "FAIL $$name ended without a DONE line"; return 1; fi; \
        return 0; \
    }; \
    expect_fail() { \
        name=$$1; pattern=$$2; shift 2; \
        if part $$name "$$@"; then echo "$$name passed a bad input"; return 1; fi; \
        line=$$(grep -E "^FAIL .*$$pattern" $(CLOSURE_OUT)/$$name.log | head -1); \
        if [ -z "$$line" ]; then echo "$$name failed, but not on its bad input, see $(CLOSURE_OUT)/$$name.log"; return 1; fi; \
        echo "$$name failed on its bad input, as it must: $$line"; \
    }

.PHONY: closure closure-bad closure-run $(addprefix closure-,$(CLOSURE_PARTS))

# Record the run
# The builds leave no commit stamp, so each input is listed with the time
# it was written and the last commit before that time.
CLOSURE_INPUTS = $(CLOSURE_TILE_DB) $(CLOSURE_TILE_SPEF) $(TOP)/final.odb $(CLOSURE_FLAT)/results.txt \
    $(CLOSURE_SIGNOFF)/npd_tile/report.json $(CLOSURE_SIGNOFF)/npd_top/report.json

closure-run:
	@mkdir -p $(CLOSURE_OUT)
	@{ dirty=$$(git status --porcelain --untracked-files=no | grep -q . && echo ", with uncommitted changes"); \
	echo "Measured $$(date -u '+%Y-%m-%d %H:%M') UTC at commit $$(git rev-parse --short HEAD)$$dirty"; \
	for file in $(CLOSURE_INPUTS); do \
	    if [ ! -e $$file ]; then echo "$$file: missing"; continue; fi; \
	    written=$$(date -u -r $$file '+%Y-%m-%d %H:%M:%S'); \
	    echo "$$file: written $$written UTC, last commit before it $$(git log -1 --before="$$written +0000" --format=%h)"; \
	done; } | tee $(CLOSURE_OUT)/run.txt

# Run every part, even after one has failed
closure: closure-run
	@failed=""; \
	for name in $(CLOSURE_PARTS); do \
	    $(MAKE) --no-print-directory closure-$$name || failed="$$failed $$name"; \
	done; \
	echo "== reports in $(CLOSURE_OUT)"; \
	if [ -n "$$failed" ]; then echo "FAIL closure:$$failed"; exit 1; fi; \
	echo "PASS closure: all five reports written"

closure-weights:
	@$(CLOSURE_SHELL); \
	part weights env CLOSURE_DB=$(CLOSURE_TILE_DB) CLOSURE_SPEF=$(CLOSURE_TILE_SPEF) \
	    CLOSURE_REPORT=$(CLOSURE_OUT)/weights.txt $(CLOSURE_TOOL) scripts/closure_weights.tcl

closure-window:
	@$(CLOSURE_SHELL); \
	part window env CLOSURE_DB=$(CLOSURE_TILE_DB) CLOSURE_SPEF=$(CLOSURE_TILE_SPEF) \
	    CLOSURE_REPORT=$(CLOSURE_OUT)/window.txt $(CLOSURE_TOOL) scripts/closure_window.tcl

# The crossings come from make flat-timing's results, which must be newer
# than the netlists and SPEF that it times
closure-neighbor:
	@$(CLOSURE_SHELL); \
	part neighbor python3 scripts/closure_neighbor.py --flat $(CLOSURE_FLAT) --out $(CLOSURE_OUT) \
	    --inputs $(NETLIST_TOP) $(NETLIST_TILE) $(SPEF_TOP) $(SPEF_TILE)

closure-latency:
	@$(CLOSURE_SHELL); \
	part latency python3 scripts/closure_latency.py --out $(CLOSURE_OUT) --signoff $(CLOSURE_SIGNOFF)

# The checks of mk/checks.mk and the scan trace write their logs here, and
# a check that fails for its own limit still gives its figure. The top's
# scan trace runs only once its final netlist exists.
closure-limits:
	@mkdir -p $(CLOSURE_OUT)/checks $(CLOSURE_OUT)/scan_shift
	@for check in vt utilization slices; do \
	    $(MAKE) --no-print-directory check-$$check CHECKS_DIR=$(CLOSURE_OUT)/checks || \
	        echo "== check-$$check failed, its figure is read from its log"; \
	done
	@for level in npd_tile npd_top; do \
	    netlist=$$([ $$level = npd_tile ] && echo $(NETLIST_TILE) || echo $(NETLIST_TOP)); \
	    log=$(CLOSURE_OUT)/scan_shift/$$level.log; rm -f $$log; \
	    if [ ! -f $$netlist ]; then echo "== no $$netlist, no scan trace of $$level"; continue; fi; \
	    echo "== scan trace of $$level, log in $$log"; \
	    python3 tb/scan_shift/scan_shift.py $$level --tile $(NETLIST_TILE) --top $(NETLIST_TOP) \
	        --build $(CLOSURE_OUT)/scan_shift > $$log 2>&1 || echo "== scan trace of $$level failed, see $$log"; \
	    grep -E "chains, .* flops, longest|^SCAN_SHIFT" $$log; \
	done
	@$(CLOSURE_SHELL); \
	part limits python3 scripts/closure_limits.py --checks $(CLOSURE_OUT)/checks --scan $(CLOSURE_OUT)/scan_shift \
	    --signoff $(CLOSURE_SIGNOFF) --tile-netlist $(NETLIST_TILE) --top-netlist $(NETLIST_TOP) --out $(CLOSURE_OUT)

# Bad inputs
# Each part must fail for the cause named: the rows between the bands taken
# as bands, a missing SPEF, a results line that does not parse, an expected
# beat that is not hex, and a check log without its verdict.
CLOSURE_BAD := $(CLOSURE_OUT)/bad

closure-bad:
	@rm -rf $(CLOSURE_BAD); mkdir -p $(CLOSURE_BAD)/flat $(CLOSURE_BAD)/case $(CLOSURE_BAD)/checks
	@printf 'ss func PASS overall=12.0/3.0 neighbor=fast/slow\n' > $(CLOSURE_BAD)/flat/results.txt
	@cp tests/cases/workload/*.hex $(CLOSURE_BAD)/case/ && echo 00c5zz4300240023 >> $(CLOSURE_BAD)/case/expect_1.hex
	@printf '== Vt mix of npd_tile\n' > $(CLOSURE_BAD)/checks/vt-tile.log
	@$(CLOSURE_SHELL); failed=""; \
	expect_fail weights-bad "have M6 inside the reserved bands" env CLOSURE_DB=$(CLOSURE_TILE_DB) \
	    CLOSURE_SPEF=$(CLOSURE_TILE_SPEF) CLOSURE_REPORT=$(CLOSURE_BAD)/weights.txt \
	    CLOSURE_BANDS="0 8.4 16.8 33.6 42.0 58.8 67.2 75.6" $(CLOSURE_TOOL) scripts/closure_weights.tcl || failed="$$failed weights"; \
	expect_fail window-bad "missing parasitics" env CLOSURE_DB=$(CLOSURE_TILE_DB) \
	    CLOSURE_SPEF=$(CLOSURE_BAD)/missing.spef CLOSURE_REPORT=$(CLOSURE_BAD)/window.txt \
	    $(CLOSURE_TOOL) scripts/closure_window.tcl || failed="$$failed window"; \
	expect_fail neighbor-bad "cannot parse 'neighbor=fast/slow'" python3 scripts/closure_neighbor.py \
	    --flat $(CLOSURE_BAD)/flat --out $(CLOSURE_BAD) || failed="$$failed neighbor"; \
	expect_fail latency-bad "cannot parse line 91" python3 scripts/closure_latency.py --out $(CLOSURE_BAD) \
	    --case $(CLOSURE_BAD)/case --signoff $(CLOSURE_BAD)/signoff || failed="$$failed latency"; \
	expect_fail limits-bad "holds no PASS or FAIL line" python3 scripts/closure_limits.py --checks $(CLOSURE_BAD)/checks \
	    --scan $(CLOSURE_BAD)/scan_shift --signoff $(CLOSURE_BAD)/signoff --out $(CLOSURE_BAD) || failed="$$failed limits"; \
	if [ -n "$$failed" ]; then echo "FAIL closure-bad:$$failed"; exit 1; fi; \
	echo "PASS closure-bad: every part failed on its bad input"
