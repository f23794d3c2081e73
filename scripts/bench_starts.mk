# Chip testbench from random start states

ECO1_SRC ?= build/eco1/src
BENCH_STARTS_DESIGN ?= designs/smr_chip_eco1.json
BENCH_STARTS = $(PYTHON) scripts/bench_starts.py --verilate "$(SIM_VERILATE)" --threads $(THREADS) --jobs 4

.PHONY: bench-starts bench-starts-bad

# registers and resets +quick at seeds 1 to 8 on the patched sources
bench-starts: $(ECO1_SRC)/applied
	$(BENCH_STARTS) --design $(BENCH_STARTS_DESIGN) --work $(OWN_BUILD)/bench-starts

# The bad input is release 1.0 with the bench checks of 1.1 but without the
# power-up fix. It must fail registers at exactly the seeds that lose the
# core reset.
BENCH_STARTS_BAD = $(OWN_BUILD)/bad/bench-starts
BENCH_STARTS_BAD_SEEDS = registers at seeds? [0-9]
bench-starts-bad:
	rm -rf $(BENCH_STARTS_BAD)
	@mkdir -p $(BENCH_STARTS_BAD)/src
	cp -r rtl tb $(BENCH_STARTS_BAD)/src/
	for patch in $(filter-out eco/01-power-up.patch,$(ECO1_PATCHES)); do \
	  patch -p1 -s -d $(BENCH_STARTS_BAD)/src --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|"$(ECO1_SRC)/|"$(BENCH_STARTS_BAD)/src/|g' $(BENCH_STARTS_DESIGN) > $(BENCH_STARTS_BAD)/design.json
	@if grep -n '"$(ECO1_SRC)/' $(BENCH_STARTS_BAD)/design.json; then \
	  echo "bench-starts-bad: the copy's design still names the patched sources"; exit 1; fi
	$(call must_fail,$(BENCH_STARTS) --design $(BENCH_STARTS_BAD)/design.json --work $(BENCH_STARTS_BAD)/work,bench-starts,$(BENCH_STARTS_BAD).log,^bench-starts: FAIL .*$(BENCH_STARTS_BAD_SEEDS))

# The same runs on the six-channel part's patched sources
BENCH_STARTS_SMR6_DESIGN ?= designs/smr6_chip.json
.PHONY: bench-starts-smr6 bench-starts-smr6-bad
bench-starts-smr6: $(SMR6_SRC)/applied
	$(BENCH_STARTS) --design $(BENCH_STARTS_SMR6_DESIGN) --work $(OWN_BUILD)/bench-starts-smr6

# The bad input is the six-channel part without the power-up fix of release
# 1.1. It must fail registers at some seed, now on six channels a band.
BENCH_STARTS_SMR6_BAD = $(OWN_BUILD)/bad/bench-starts-smr6
bench-starts-smr6-bad:
	rm -rf $(BENCH_STARTS_SMR6_BAD)
	@mkdir -p $(BENCH_STARTS_SMR6_BAD)/src
	cp -r rtl tb $(BENCH_STARTS_SMR6_BAD)/src/
	for patch in $(filter-out eco/01-power-up.patch,$(ECO1_PATCHES)) $(SMR6_PATCHES); do \
	  patch -p1 -s -d $(BENCH_STARTS_SMR6_BAD)/src --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|"$(SMR6_SRC)/|"$(BENCH_STARTS_SMR6_BAD)/src/|g' $(BENCH_STARTS_SMR6_DESIGN) > $(BENCH_STARTS_SMR6_BAD)/design.json
	@if grep -n '"$(SMR6_SRC)/' $(BENCH_STARTS_SMR6_BAD)/design.json; then \
	  echo "bench-starts-smr6-bad: the copy's design still names the patched sources"; exit 1; fi
	$(call must_fail,$(BENCH_STARTS) --design $(BENCH_STARTS_SMR6_BAD)/design.json --work $(BENCH_STARTS_SMR6_BAD)/work,bench-starts,$(BENCH_STARTS_SMR6_BAD).log,^bench-starts: FAIL .*$(BENCH_STARTS_BAD_SEEDS))
