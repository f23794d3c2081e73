# Timing exception proofs

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS = miso_quiet miso_enable frame_hold

.PHONY: formal formal-bad

# Every proof must end with PASS. An undecided proof, a time-out or an
# error fails as a counterexample does.
formal:
	@failed=; for proof in $(FORMAL_PROOFS); do formal/prove.sh --out $(FORMAL_BUILD) $$proof || failed="$$failed $$proof"; done; \
	  if [ -n "$$failed" ]; then echo "formal: FAIL$$failed"; exit 1; fi; echo "formal: PASS"

# Each proof on its bad input must end with a counterexample.
formal-bad:
	@failed=; for proof in $(FORMAL_PROOFS); do formal/prove.sh --bad --out $(FORMAL_BUILD) $$proof || failed="$$failed $$proof"; done; \
	  if [ -n "$$failed" ]; then echo "formal-bad: FAIL$$failed"; exit 1; fi; echo "formal-bad: PASS, every proof failed on its bad input"
