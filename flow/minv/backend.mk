# ============================================================================
# backend.mk : clock tree, routing, GDS and sign-off of the top
# ============================================================================

.PHONY: cts-top route-top gds-top signoff-top signoff
cts-top route-top gds-top signoff-top signoff:
	@echo "$@: not written yet" >&2; exit 1
