# Full rebuild and sign-off of both levels

# The tile is built to GDS first, and its routed views then serve the top.
# The tile's sign-off runs beside the top's build, which needs only the
# tile's views and GDS. Every step runs even when one before it failed, so
# that one call shows every miss, and the target fails if any of them did.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
OWN_CHECKS ?= checks flat-timing reset-x scan-shift
# Extra flags for both sign-off runs: SIGNOFF_FLAGS=--record writes each
# level's figures to runs/signoff.csv, as the runs of record and the
# release run do.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build
signoff-build:
	$(MAKE) TILE_VIEW_DB=final.odb gds-tile views-tile
	$(MAKE) TILE_VIEW_DB=final.odb gds-top

signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	report() { grep -E "SIGNOFF|PASS|FAIL|PARTIAL" $(SIGNOFF_OUT)/$$1.log | tail -40; }; \
	$(MAKE) TILE_VIEW_DB=final.odb gds-tile views-tile || status=1; \
	echo "== signoff run of npd_tile beside the top's build, log in $(SIGNOFF_OUT)/npd_tile.log"; \
	signoff run signoff/npd_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_JOBS) --out $(SIGNOFF_OUT)/npd_tile \
	    > $(SIGNOFF_OUT)/npd_tile.log 2>&1 & tile=$$!; \
	$(MAKE) TILE_VIEW_DB=final.odb gds-top || status=1; \
	wait $$tile || status=1; \
	report npd_tile; \
	echo "== signoff run of npd_top, log in $(SIGNOFF_OUT)/npd_top.log"; \
	signoff run signoff/npd_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/npd_top > $(SIGNOFF_OUT)/npd_top.log 2>&1 || status=1; \
	report npd_top; \
	for target in $(OWN_CHECKS); do \
	    echo "== make $$target"; \
	    $(MAKE) TILE_VIEW_DB=final.odb $$target || { echo "== $$target failed"; status=1; }; \
	done; \
	exit $$status
