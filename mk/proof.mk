# ==============================================================================
# proof.mk
# Clock gating proofs with Yosys and ABC, run outside CI
# ==============================================================================

PROOF_DIR     ?= $(BUILD)/gating_proof
PROOF_JOBS    ?= 3
PROOF_TIMEOUT ?= 3600
# The induction of front_ingress took 2,650 s on the RTL of layout r29 and
# was undecided twice at 1,200 s.
PROOF_PDR_SECONDS ?= 3000

# Every proof must end "equivalent", and the drain variant with a weakened
# ring gate, the free-input case of survivor 91, the tracker with B6 put
# back and the bad_survivor_ cases must end "not equivalent" with a
# counterexample. The unit_ and front_ cases are the unit gates that the
# proofs settle; the others are listed in r17. The tracker's case holds at
# 4 streams and 8 entries only, and survivor 28 is proved at 4 and 8
# streams only.
PROOF_NAMES   ?= store_coalesce store_order store_drain store_lookup bad_store_drain \
                 unit_drain unit_event unit_pipeline unit_apb unit_timer \
                 front_ingress front_fill unit_regs_command unit_coalesce_two_frame \
                 survivor_91 survivor_91_free \
                 order_invariants_hold_small bad_order_invariants_hold_small \
                 survivor_7 bad_survivor_7_read survivor_7_writes bad_survivor_7_fill \
                 survivor_28_probe_small bad_survivor_28_probe_small \
                 survivor_28_probe_medium bad_survivor_28_probe_medium

.PHONY: gating-proof
gating-proof:
	@mkdir -p $(PROOF_DIR)
	TMPDIR=/tmp python3 checks/gating_proof/run_proofs.py --build $(PROOF_DIR) \
	  --proofs $(PROOF_NAMES) --jobs $(PROOF_JOBS) --proof-timeout $(PROOF_TIMEOUT) \
	  --pdr-seconds $(PROOF_PDR_SECONDS)
