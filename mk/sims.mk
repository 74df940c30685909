# Reset and scan simulations

SIMS := $(BUILD_ROOT)/sims
NETLIST_TILE ?= $(TILE)/final.v
NETLIST_TOP ?= $(TOP)/final.v
SCAN_STAGE ?= 5_place

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad scan-netlists

# Four-state reset simulation of the RTL at both levels
reset-x:
	@mkdir -p $(SIMS)
	python3 tb/reset_x/reset_x.py --build $(SIMS)/reset_x

# The check must fail on the claim parity register without its reset
reset-x-bad:
	@mkdir -p $(SIMS)
	@if python3 tb/reset_x/reset_x.py npd_tile --replace tests/cases/reset_x_bad --build $(SIMS)/reset_x_bad \
	        > $(SIMS)/reset_x_bad.log 2>&1; then \
	    echo "reset_x passed a bad input"; exit 1; \
	elif grep -q "^RESET_X FAIL npd_tile: X/Z on" $(SIMS)/reset_x_bad.log; then \
	    grep "X/Z on" $(SIMS)/reset_x_bad.log; echo "reset_x failed on the bad input, as it must"; \
	else tail -5 $(SIMS)/reset_x_bad.log; echo "reset_x failed on the bad input for another reason"; exit 1; fi

# Scan shift through every chain of both netlists
scan-shift:
	@mkdir -p $(SIMS)
	python3 tb/scan_shift/scan_shift.py --tile $(NETLIST_TILE) --top $(NETLIST_TOP) --build $(SIMS)/scan_shift

# The tracer must fail on the broken link, the test_mode gate and the scan
# input on a data pin, the shift on the closed clock gate and the functional
# mode on the inverted scan_out gate
scan-shift-bad:
	@mkdir -p $(SIMS)
	@for case in broken_link:"broken link" closed_gate:"scan_out\[3\] differs" \
	        test_mode_gate:"enabled by port test_mode, not by scan_en" \
	        scan_input_load:"scan_in\[3\] reaches flop_3_b/D" \
	        inverted_gate:"scan_out\[1\] is not held at 0"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 tb/scan_shift/scan_shift.py npd_tile --tile tests/cases/scan_shift_bad/$$name.v \
	            --build $(SIMS)/scan_shift_bad/$$name > $(SIMS)/scan_shift_bad_$$name.log 2>&1; then \
	        echo "scan_shift passed $$name"; exit 1; \
	    elif grep -q "$$reason" $(SIMS)/scan_shift_bad_$$name.log; then \
	        grep -m 2 "$$reason" $(SIMS)/scan_shift_bad_$$name.log; echo "scan_shift failed on $$name, as it must"; \
	    else tail -5 $(SIMS)/scan_shift_bad_$$name.log; echo "scan_shift failed on $$name for another reason"; exit 1; fi; \
	done

# Netlists of a stage database, for scan-shift before the final netlists exist
scan-netlists:
	@mkdir -p $(SIMS)
	SCAN_ODB=$(TILE)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SIMS)/netlists/npd_tile_$(SCAN_STAGE).v \
	    $(OPENROAD) -no_init -exit tb/scan_shift/write_netlist.tcl > $(SIMS)/netlists_tile.log 2>&1
	SCAN_ODB=$(TOP)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SIMS)/netlists/npd_top_$(SCAN_STAGE).v \
	    $(OPENROAD) -no_init -exit tb/scan_shift/write_netlist.tcl > $(SIMS)/netlists_top.log 2>&1
	@echo "make scan-shift NETLIST_TILE=$(SIMS)/netlists/npd_tile_$(SCAN_STAGE).v NETLIST_TOP=$(SIMS)/netlists/npd_top_$(SCAN_STAGE).v"
