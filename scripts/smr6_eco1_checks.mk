# Bench checks of release 1.3

SMR6E_CHECK_BUILD ?= build/own-smr6-eco1-bench

.PHONY: bench-smr6-eco1 bench-chip-smr6-eco1 bench-core-smr6-eco1
.PHONY: bench-starts-smr6-eco1 reset-x-smr6-eco1 unit-regs-smr6-eco1 smr6-eco1-bench-checks
.PHONY: bench-starts-smr6-eco1-bad reset-x-smr6-eco1-bad unit-regs-smr6-eco1-bad smr6-eco1-bench-checks-bad

# The sign-off bench on the sources of 1.3. The chip's coverage and mutants
# are drawn over the RTL of both levels, so the core's run takes the bench
# alone.
bench-smr6-eco1: bench-chip-smr6-eco1 bench-core-smr6-eco1
bench-chip-smr6-eco1: $(SMR6E_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr6_chip-eco1
bench-core-smr6-eco1: $(SMR6E_SRC)/applied
	$(SIGNOFF) signoff/smr6_core_eco1.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr6_core-eco1

# Random start states: registers, the chip reset at its minimum length and
# the sample drop, each at seeds 1 to 8. The sign-off bench keeps one run of
# each of the first two and leaves the short reset run to this step.
SMR6E_STARTS_TESTS = registers "resets +quick" "drops +quick"
bench-starts-smr6-eco1: $(SMR6E_SRC)/applied
	$(BENCH_STARTS) --design designs/smr6_chip_eco1.json --tests $(SMR6E_STARTS_TESTS) --work $(SMR6E_CHECK_BUILD)/bench-starts

# four-state reset check, with the ID of 1.3 from its patched bench
reset-x-smr6-eco1: $(SMR6E_SRC)/applied
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6_chip_eco1.json RESET_X_SRC=$(SMR6E_SRC) \
	  OWN_BUILD=$(SMR6E_CHECK_BUILD) reset-x-check

# The register block's unit bench at six channels, four seeds: $(1) the
# folder that holds rtl and tb, where the runner works, $(2) the build folder.
SMR6E_UNIT_SEEDS = 1 2 3 4
define smr6e_unit_regs
mkdir -p $(2) && if CHANNELS=6 sh $(1)/tb/unit/run_spi_regs.sh $(CURDIR)/$(2)/unit-regs $(SMR6E_UNIT_SEEDS) > $(2)/unit-regs.log 2>&1; \
  then grep '^spi_regs_tb: ' $(2)/unit-regs.log; echo "unit-regs: PASS"; \
  else grep -m 20 -e '^FAIL' -e '^spi_regs_tb: ' -e '%Error' $(2)/unit-regs.log; echo "unit-regs: FAIL (see $(2)/unit-regs.log)"; exit 1; fi
endef
unit-regs-smr6-eco1: $(SMR6E_SRC)/applied
	@echo "unit-regs: register block and SPI slave of $(SMR6E_SRC), log in $(SMR6E_CHECK_BUILD)/unit-regs.log"
	@$(call smr6e_unit_regs,$(SMR6E_SRC),$(SMR6E_CHECK_BUILD))

# every check above but the sign-off bench, each counted
smr6-eco1-bench-checks:
	@$(PYTHON) scripts/run_steps.py --label=smr6-eco1-bench-checks $(MAKE) bench-starts-smr6-eco1 reset-x-smr6-eco1 unit-regs-smr6-eco1

# Bad inputs. The bench of 1.3 on release 1.2's RTL must fail on ID, and on
# a copy of that RTL given the ID of 1.3 it must fail on SAMPLE_DROP alone.
SMR6E_BAD = $(SMR6E_CHECK_BUILD)/bad
SMR6E_BAD_ID = $(SMR6E_BAD)/rtl-1.2-with-id
SMR6E_BAD_ID_TEXT = localparam logic [31:0] CHIP_ID = 32'h534D_5262;
$(SMR6E_BAD)/rtl-1.2/src $(SMR6E_BAD_ID)/src: $(SMR6E_SRC)/applied $(SMR6_SRC)/applied
	rm -rf $@
	@mkdir -p $@
	cp -r $(SMR6_SRC)/rtl $(SMR6E_SRC)/tb $@/
	@if [ "$@" = "$(SMR6E_BAD_ID)/src" ]; then \
	  sed -i "s/localparam logic \[31:0\] CHIP_ID = 32'h534D_5201;/$(SMR6E_BAD_ID_TEXT)/" $@/rtl/smr_pkg.sv; \
	  grep -qF "$(SMR6E_BAD_ID_TEXT)" $@/rtl/smr_pkg.sv || { echo "smr6-eco1-bad: no ID to change in $@/rtl/smr_pkg.sv"; exit 1; }; \
	fi
$(SMR6E_BAD)/%/design.json: $(SMR6E_BAD)/%/src designs/smr6_chip_eco1.json
	sed 's|"$(SMR6E_SRC)/|"$(SMR6E_BAD)/$*/src/|g' designs/smr6_chip_eco1.json > $@
	@if grep -n '"$(SMR6E_SRC)/' $@; then echo "smr6-eco1-bad: $@ still names the sources of 1.3"; exit 1; fi

bench-starts-smr6-eco1-bad: $(SMR6E_BAD)/rtl-1.2/design.json $(SMR6E_BAD_ID)/design.json
	$(call must_fail,$(BENCH_STARTS) --design $(SMR6E_BAD)/rtl-1.2/design.json --tests registers "drops +quick" --seeds 1 \
	  --work $(SMR6E_BAD)/rtl-1.2/bench-starts,bench-starts,$(SMR6E_BAD)/bench-starts-rtl-1.2.log,first: FAIL .*ID .*read 0x534d5201$(comma) expected 0x534d5262)
	$(call must_fail,$(BENCH_STARTS) --design $(SMR6E_BAD_ID)/design.json --tests registers "drops +quick" --seeds 1 \
	  --work $(SMR6E_BAD_ID)/bench-starts,bench-starts,$(SMR6E_BAD)/bench-starts-rtl-1.2-with-id.log,^bench-starts: FAIL 2 of 2 runs: registers at seed 1; drops \+quick at seed 1)

# The check's own bad input on the sources of 1.3, then the bench of 1.3 on
# the RTL of 1.2, which must fail on ID
reset-x-smr6-eco1-bad: $(SMR6E_BAD)/rtl-1.2/design.json
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6_chip_eco1.json RESET_X_SRC=$(SMR6E_SRC) \
	  OWN_BUILD=$(SMR6E_CHECK_BUILD) reset-x-check-bad
	$(call must_fail,SIM="$(SIM)" RESET_X_OUT=$(SMR6E_BAD)/rtl-1.2/reset-x scripts/reset_x_check.sh \
	  --design $(SMR6E_BAD)/rtl-1.2/design.json --src $(SMR6E_BAD)/rtl-1.2/src,reset-x-check,$(SMR6E_BAD)/reset-x-rtl-1.2.log,RESET-X FAIL ID)

# The unit bench on copies of 1.3 whose SAMPLE_DROP takes one band alone,
# which the chip bench cannot tell, since one smp_clk fills all three FIFOs
SMR6E_DROP_OR = fifo_overflow\[BAND_L1\] || fifo_overflow\[BAND_L2\] || fifo_overflow\[BAND_L5\];
SMR6E_UNIT_BAD = $(addprefix smr6e-unit-bad-,L1 L2 L5)
.PHONY: $(SMR6E_UNIT_BAD)
unit-regs-smr6-eco1-bad: $(SMR6E_UNIT_BAD)
$(SMR6E_UNIT_BAD): smr6e-unit-bad-%: $(SMR6E_SRC)/applied
	rm -rf $(SMR6E_BAD)/one-band-$*
	@mkdir -p $(SMR6E_BAD)/one-band-$*/src
	cp -r $(SMR6E_SRC)/rtl $(SMR6E_SRC)/tb $(SMR6E_BAD)/one-band-$*/src/
	sed -i "s/= $(SMR6E_DROP_OR)$$/= fifo_overflow[BAND_$*];/" $(SMR6E_BAD)/one-band-$*/src/rtl/smr_regs.sv
	@grep -qF "sample_drop        = fifo_overflow[BAND_$*];" $(SMR6E_BAD)/one-band-$*/src/rtl/smr_regs.sv \
	  || { echo "unit-regs: no OR of the three bands to cut in $(SMR6E_BAD)/one-band-$*/src/rtl/smr_regs.sv"; exit 1; }
	$(call must_fail,( $(call smr6e_unit_regs,$(SMR6E_BAD)/one-band-$*/src,$(SMR6E_BAD)/one-band-$*) ),unit-regs,$(SMR6E_BAD)/unit-regs-one-band-$*.log,^FAIL .*irq one cycle after the overflow bits [01]{3} rise)

smr6-eco1-bench-checks-bad:
	@$(PYTHON) scripts/run_steps.py --label=smr6-eco1-bench-checks-bad $(MAKE) bench-starts-smr6-eco1-bad reset-x-smr6-eco1-bad unit-regs-smr6-eco1-bad
