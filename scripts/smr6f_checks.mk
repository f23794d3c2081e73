# Bench checks of release 1.4

SMR6F_CHECK_BUILD ?= build/own-smr6f-bench

.PHONY: bench-smr6f bench-chip-smr6f bench-core-smr6f
.PHONY: bench-starts-smr6f reset-x-smr6f unit-regs-smr6f index-timer-smr6f smr6f-bench-checks
.PHONY: bench-starts-smr6f-bad reset-x-smr6f-bad index-timer-smr6f-bad smr6f-bench-checks-bad

# The sign-off bench on the grade's sources. The chip's coverage and mutants
# are drawn over the RTL of both levels, so the core's run takes the bench
# alone.
bench-smr6f: bench-chip-smr6f bench-core-smr6f
bench-chip-smr6f: $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_chip.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr6f_chip
bench-core-smr6f: $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_core.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr6f_core

# random start states: registers, the short chip reset and the sample drop, seeds 1 to 8
SMR6F_STARTS_TESTS = registers "resets +quick" "drops +quick"
bench-starts-smr6f: $(SMR6F_SRC)/applied
	$(BENCH_STARTS) --design designs/smr6f_chip.json --tests $(SMR6F_STARTS_TESTS) --work $(SMR6F_CHECK_BUILD)/bench-starts

# four-state reset check, with the grade's ID from its patched bench
reset-x-smr6f: $(SMR6F_SRC)/applied
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6f_chip.json RESET_X_SRC=$(SMR6F_SRC) \
	  OWN_BUILD=$(SMR6F_CHECK_BUILD) reset-x-check

# register block's unit bench at six channels, seeds 1 to 4
unit-regs-smr6f: $(SMR6F_SRC)/applied
	@echo "unit-regs: register block and SPI slave of $(SMR6F_SRC), log in $(SMR6F_CHECK_BUILD)/unit-regs.log"
	@$(call smr6e_unit_regs,$(SMR6F_SRC),$(SMR6F_CHECK_BUILD))

# Review row F2: the index engine's second, window and PPS time-out as the
# grade's core elaborates them, and the timer widths in its synthesized netlist
INDEX_TIMER = SIM="$(SIM)" $(PYTHON) scripts/index_timer_check.py
index-timer-smr6f: $(SMR6F_SRC)/applied $(SMR6F_SYNTH)/smr6f_core.v
	$(INDEX_TIMER) --design designs/smr6f_core.json --netlist $(SMR6F_SYNTH)/smr6f_core.v --work $(SMR6F_CHECK_BUILD)/index-timer

# every check above but the sign-off bench, each counted
smr6f-bench-checks:
	@$(PYTHON) scripts/run_steps.py --label=smr6f-bench-checks $(MAKE) bench-starts-smr6f reset-x-smr6f unit-regs-smr6f index-timer-smr6f

# Bad inputs. The grade's bench must fail on ID alone on a copy of 1.3's RTL
# whose two levels carry the grade's names.
SMR6F_BAD = $(SMR6F_CHECK_BUILD)/bad
SMR6F_BAD_RTL = $(SMR6F_BAD)/rtl-1.3
$(SMR6F_BAD_RTL)/src: $(SMR6F_SRC)/applied $(SMR6E_SRC)/applied
	rm -rf $@
	@mkdir -p $@
	cp -r $(SMR6E_SRC)/rtl $(SMR6F_SRC)/tb $@/
	sed -i 's/^module smr6_chip (/module smr6f_chip (/; s/^  smr6_core u_core (/  smr6f_core u_core (/' $@/rtl/smr_chip.sv
	sed -i 's/^module smr6_core$$/module smr6f_core/' $@/rtl/smr_core.sv
	@diff -r $(SMR6F_SRC)/rtl $@/rtl | grep -c '^[<>]' | grep -qx 4 \
	  || { echo "smr6f-bad: the copy of 1.3 differs from the grade in other than ID and CYCLES_PER_SECOND"; diff -r $(SMR6F_SRC)/rtl $@/rtl; exit 1; }
$(SMR6F_BAD_RTL)/design.json: $(SMR6F_BAD_RTL)/src designs/smr6f_chip.json
	sed 's|"$(SMR6F_SRC)/|"$(SMR6F_BAD_RTL)/src/|g' designs/smr6f_chip.json > $@
	@if grep -n '"$(SMR6F_SRC)/' $@; then echo "smr6f-bad: $@ still names the grade's sources"; exit 1; fi

bench-starts-smr6f-bad: $(SMR6F_BAD_RTL)/design.json
	$(call must_fail,$(BENCH_STARTS) --design $(SMR6F_BAD_RTL)/design.json --tests registers --seeds 1 \
	  --work $(SMR6F_BAD_RTL)/bench-starts,bench-starts,$(SMR6F_BAD)/bench-starts-rtl-1.3.log,first: FAIL .*ID .*read 0x534d5262$(comma) expected 0x534d5263)

# the check's own bad input on the grade's sources, then 1.3's RTL, which must fail on ID
reset-x-smr6f-bad: $(SMR6F_BAD_RTL)/design.json
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6f_chip.json RESET_X_SRC=$(SMR6F_SRC) \
	  OWN_BUILD=$(SMR6F_CHECK_BUILD) reset-x-check-bad
	$(call must_fail,SIM="$(SIM)" RESET_X_OUT=$(SMR6F_BAD_RTL)/reset-x scripts/reset_x_check.sh \
	  --design $(SMR6F_BAD_RTL)/design.json --src $(SMR6F_BAD_RTL)/src,reset-x-check,$(SMR6F_BAD)/reset-x-rtl-1.3.log,RESET-X FAIL ID)

# The timer check on 1.3's index engine, on a copy of the grade's whose
# window timer is one bit short, and on the grade's netlist with the top
# register of that timer renamed. 1.3's timers have the grade's widths, so
# only the last two inputs show the widths being checked.
SMR6F_BAD_TIMER = $(SMR6F_BAD)/timer-short
$(SMR6F_BAD_TIMER)/src: $(SMR6F_SRC)/applied
	rm -rf $@
	@mkdir -p $@
	cp -r $(SMR6F_SRC)/rtl $(SMR6F_SRC)/tb $@/
	sed -i 's/^  localparam int TIMER_BITS = $$clog2(WINDOW_CYCLES + 1);$$/  localparam int TIMER_BITS = $$clog2(WINDOW_CYCLES + 1) - 1;/' $@/rtl/smr_index_engine.sv
	@grep -qF 'TIMER_BITS = $$clog2(WINDOW_CYCLES + 1) - 1;' $@/rtl/smr_index_engine.sv \
	  || { echo "index-timer-check: no TIMER_BITS to shorten in $@/rtl/smr_index_engine.sv"; exit 1; }
$(SMR6F_BAD)/netlist-short.v: $(SMR6F_SYNTH)/smr6f_core.v
	@mkdir -p $(@D)
	sed 's/\\u_index_engine\.window_timer\[32\]/\\u_index_engine.window_spare[32]/' $< > $@
	@grep -q 'u_index_engine.window_spare\[32\]' $@ || { echo "index-timer-check: no window_timer[32] to rename in $<"; exit 1; }
index-timer-smr6f-bad: $(SMR6F_BAD_RTL)/src $(SMR6F_BAD_TIMER)/src $(SMR6F_BAD)/netlist-short.v
	$(call must_fail,$(INDEX_TIMER) --design designs/smr6f_core.json --src $(SMR6F_BAD_RTL)/src --work $(SMR6F_BAD_RTL)/index-timer,index-timer-check,$(SMR6F_BAD)/index-timer-rtl-1.3.log,^index-timer-check: FAIL .*CYCLES_PER_SECOND 117500000)
	$(call must_fail,$(INDEX_TIMER) --design designs/smr6f_core.json --src $(SMR6F_BAD_TIMER)/src --work $(SMR6F_BAD_TIMER)/index-timer,index-timer-check,$(SMR6F_BAD)/index-timer-short.log,^index-timer-check: FAIL .*window timer bits 32)
	$(call must_fail,$(INDEX_TIMER) --design designs/smr6f_core.json --netlist $(SMR6F_BAD)/netlist-short.v --work $(SMR6F_BAD)/index-timer-netlist,index-timer-check,$(SMR6F_BAD)/index-timer-netlist.log,^index-timer-check: FAIL .*netlist window_timer 32 bits)

# 1.3's unit bench faults on the grade's copy: SAMPLE_DROP from one band alone
SMR6F_UNIT_BAD = $(addprefix smr6f-unit-bad-,L1 L2 L5)
.PHONY: unit-regs-smr6f-bad $(SMR6F_UNIT_BAD)
unit-regs-smr6f-bad: $(SMR6F_UNIT_BAD)
$(SMR6F_UNIT_BAD): smr6f-unit-bad-%: $(SMR6F_SRC)/applied
	rm -rf $(SMR6F_BAD)/one-band-$*
	@mkdir -p $(SMR6F_BAD)/one-band-$*/src
	cp -r $(SMR6F_SRC)/rtl $(SMR6F_SRC)/tb $(SMR6F_BAD)/one-band-$*/src/
	sed -i "s/= $(SMR6E_DROP_OR)$$/= fifo_overflow[BAND_$*];/" $(SMR6F_BAD)/one-band-$*/src/rtl/smr_regs.sv
	@grep -qF "sample_drop        = fifo_overflow[BAND_$*];" $(SMR6F_BAD)/one-band-$*/src/rtl/smr_regs.sv \
	  || { echo "unit-regs: no OR of the three bands to cut in $(SMR6F_BAD)/one-band-$*/src/rtl/smr_regs.sv"; exit 1; }
	$(call must_fail,( $(call smr6e_unit_regs,$(SMR6F_BAD)/one-band-$*/src,$(SMR6F_BAD)/one-band-$*) ),unit-regs,$(SMR6F_BAD)/unit-regs-one-band-$*.log,^FAIL .*irq one cycle after the overflow bits [01]{3} rise)

smr6f-bench-checks-bad:
	@$(PYTHON) scripts/run_steps.py --label=smr6f-bench-checks-bad $(MAKE) bench-starts-smr6f-bad reset-x-smr6f-bad unit-regs-smr6f-bad index-timer-smr6f-bad
