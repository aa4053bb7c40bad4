# ============================================================================
# backend.mk : clock tree, routing, GDS and views of the tile
# ============================================================================

.PHONY: cts-tile route-tile gds-tile signoff-tile
cts-tile route-tile gds-tile signoff-tile:
	@echo "$@: not written yet" >&2; exit 1
