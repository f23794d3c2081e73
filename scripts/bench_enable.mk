# Chip testbench: enable pulses that meet a record in the engines

BENCH_ENABLE_BUILD ?= build/own-units/bench-enable
BENCH_ENABLE = $(PYTHON) scripts/bench_enable.py --verilate "$(SIM_VERILATE)" --threads $(THREADS) --jobs 4

# Each part runs at its grade's clock and at the lowest clock that drops no
# sample, NUM_CHANNELS times the bench's sample clock of 61.09 ns (65.5 MHz
# and 98.2 MHz). The bench's half periods round to the picosecond, so the
# six-channel period is 10.18 ns: 10.181 ns comes out as 10.182 ns, slower
# than six cycles a sample, and the FIFOs overflowed.
BENCH_ENABLE_SMR_MEND = smr-mend designs/smr_chip_mend.json $(SMR_MEND_SRC) 8.51,15.272
BENCH_ENABLE_SMR6_MEND = smr6-mend designs/smr6_chip_mend.json $(SMR6_MEND_SRC) 8.51,10.18
BENCH_ENABLE_SMR6F = smr6f designs/smr6f_chip.json $(SMR6F_SRC) 7.636,10.18

.PHONY: bench-enable bench-enable-smr-mend bench-enable-smr6-mend bench-enable-smr6f bench-enable-bad

bench-enable: $(SMR_MEND_SRC)/applied $(SMR6_MEND_SRC)/applied $(SMR6F_SRC)/applied
	$(BENCH_ENABLE) --part $(BENCH_ENABLE_SMR_MEND) --part $(BENCH_ENABLE_SMR6_MEND) --part $(BENCH_ENABLE_SMR6F) \
	  --work $(BENCH_ENABLE_BUILD)

bench-enable-smr-mend: $(SMR_MEND_SRC)/applied
	$(BENCH_ENABLE) --part $(BENCH_ENABLE_SMR_MEND) --work $(BENCH_ENABLE_BUILD)

bench-enable-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(BENCH_ENABLE) --part $(BENCH_ENABLE_SMR6_MEND) --work $(BENCH_ENABLE_BUILD)

bench-enable-smr6f: $(SMR6F_SRC)/applied
	$(BENCH_ENABLE) --part $(BENCH_ENABLE_SMR6F) --work $(BENCH_ENABLE_BUILD)

# The bad inputs are each part's sources without the mend of enable pulses.
# Every run in which an enable can meet the record must fail on the pulsed
# channel's window. At 117.5 MHz the four-channel part's last record has
# left the index engine before the second frame can land, so that run
# passes on both.
BENCH_ENABLE_BAD = $(BENCH_ENABLE_BUILD)-bad
BENCH_ENABLE_FAULT = index enable: band 2 channel [35] window [0-9]+ (ends at record|over records)
BENCH_ENABLE_MISSED = FAIL 5 of 6 runs: smr-mend at 15.272 ns, smr6-mend at 8.51 ns, smr6-mend at 10.18 ns, smr6f at 7.636 ns, smr6f at 10.18 ns$$
bench-enable-bad: $(SMR_MEND_SRC)/applied $(SMR6_MEND_SRC)/applied $(SMR6F_SRC)/applied
	rm -rf $(BENCH_ENABLE_BAD)
	@for part in smr-mend:$(SMR_MEND_SRC) smr6-mend:$(SMR6_MEND_SRC) smr6f:$(SMR6F_SRC); do \
	  mkdir -p $(BENCH_ENABLE_BAD)/$${part%%:*}/src && cp -r $${part#*:}/rtl $${part#*:}/tb $(BENCH_ENABLE_BAD)/$${part%%:*}/src/ && \
	  patch -R -p1 -s -d $(BENCH_ENABLE_BAD)/$${part%%:*}/src --no-backup-if-mismatch < mends/02-enable-records.patch || exit 1; \
	  echo "bench-enable-bad: $${part%%:*} without mends/02-enable-records.patch"; done
	$(call must_fail,$(BENCH_ENABLE) --part $(subst $(SMR_MEND_SRC),$(BENCH_ENABLE_BAD)/smr-mend/src,$(BENCH_ENABLE_SMR_MEND)) \
	  --part $(subst $(SMR6_MEND_SRC),$(BENCH_ENABLE_BAD)/smr6-mend/src,$(BENCH_ENABLE_SMR6_MEND)) \
	  --part $(subst $(SMR6F_SRC),$(BENCH_ENABLE_BAD)/smr6f/src,$(BENCH_ENABLE_SMR6F)) --work $(BENCH_ENABLE_BAD)/work,bench-enable,$(BENCH_ENABLE_BAD).log,^bench-enable:   FAIL .*$(BENCH_ENABLE_FAULT))
	@grep -Eq '^bench-enable: $(BENCH_ENABLE_MISSED)' $(BENCH_ENABLE_BAD).log || { echo "bench-enable-bad: not exactly the five runs that reach the record failed"; exit 1; }
	@echo "bench-enable-bad: PASS, the five runs that reach the record failed on the pulsed channel's window"
