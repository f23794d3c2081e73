# Register unit bench on released RTL

UNIT_REGS_RELEASED_BUILD ?= build/unit-regs-released
UNIT_REGS_RELEASED_SEEDS ?= 1

.PHONY: unit-regs-released

# The released bench expects LOOP_CONFIG1 bits 31:24 to read back as
# written, where the RTL of releases 1.0 to 1.2 stores 0 there, so this
# target fails on every one of them. The bench is locked and stays so. Its
# patch in release 1.3 expects the 0 that the RTL gives.
# $(1) release, $(2) folder that holds its rtl and tb, $(3) channels
define unit_regs_release
log=$(UNIT_REGS_RELEASED_BUILD)/$(1).log; \
echo "unit-regs-released: release $(1) from $(2) at $(3) channels, log in $$log"; \
if CHANNELS=$(3) sh $(2)/tb/unit/run_spi_regs.sh $(CURDIR)/$(UNIT_REGS_RELEASED_BUILD)/$(1) $(UNIT_REGS_RELEASED_SEEDS) > $$log 2>&1; \
then grep '^spi_regs_tb: ' $$log; echo "unit-regs-released: release $(1) PASS"; \
else grep -m 20 -e '^FAIL' -e '^spi_regs_tb: ' -e '%Error' $$log || tail -n 5 $$log; \
  echo "unit-regs-released: release $(1) FAIL"; failed="$$failed $(1)"; fi;
endef

# run every release, then fail if any of them failed
unit-regs-released: $(ECO1_SRC)/applied $(SMR6_SRC)/applied
	@mkdir -p $(UNIT_REGS_RELEASED_BUILD); failed=""; \
	$(call unit_regs_release,1.0,.,4) \
	$(call unit_regs_release,1.1,$(ECO1_SRC),4) \
	$(call unit_regs_release,1.2,$(SMR6_SRC),6) \
	if [ -n "$$failed" ]; then echo "unit-regs-released: FAIL, failed releases:$$failed"; exit 1; fi; \
	echo "unit-regs-released: PASS on releases 1.0, 1.1 and 1.2"
