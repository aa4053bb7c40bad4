# ============================================================================
# top_proofs.mk : proofs of the top's collector against mutant 109
# ============================================================================

TOP_PROOFS        ?= $(BUILD)/proofs/top
TOP_PROOF_DEPTH   ?= 48
TOP_PROOF_TIMEOUT ?= 600

.PHONY: top-proof-select-go-bmc top-proof-select-go

# Bounded: a reset, then every input sequence of TOP_PROOF_DEPTH cycles
top-proof-select-go-bmc: $(ECO1)/src.done
	PROOF_TIMEOUT=$(TOP_PROOF_TIMEOUT) sh tests/proofs/top_select_go.sh $(ECO1_SRC)/rtl $(TOP_PROOFS)/select_go_bmc bmc $(TOP_PROOF_DEPTH)

# Unbounded, by property-directed reachability
top-proof-select-go: $(ECO1)/src.done
	PROOF_TIMEOUT=$(TOP_PROOF_TIMEOUT) sh tests/proofs/top_select_go.sh $(ECO1_SRC)/rtl $(TOP_PROOFS)/select_go prove 0
