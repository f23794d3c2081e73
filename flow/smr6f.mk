# Release 1.8: the fast grade of the six-channel part, smr6f_core in
# smr6f_chip, with clk_core at 7.636 ns in func and bist

SMR6F_BUILD ?= build/smr6f
SMR6F_SRC   := $(SMR6F_BUILD)/src
SMR6F_SYNTH := $(SMR6F_BUILD)/synth
# The grade's own patches. Release 1.5's engine mends, which the mends
# common to every part replace, lie in a folder below, out of this list.
SMR6F_PATCHES := $(sort $(wildcard smr6f/*.patch))
SMR6F_MEND_PATCHES := $(sort $(wildcard smr6f_mend/*.patch))

.PHONY: smr6f-sources smr6f-synth smr6f-synth-core smr6f-synth-chip

# Copy the frozen sources and apply the patches of releases 1.1 to 1.3,
# the grade's own, then the mends common to every part and the grade's bench
# patches of the mends, each folder in name order. The copy is made again
# only when a source or patch changes by content.
smr6f-sources: $(SMR6F_SRC)/applied
$(SMR6F_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh tb/unit/*.sv $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES) $(SMR6F_PATCHES) \
	  $(MEND_PATCHES) $(SMR6F_MEND_PATCHES) /dev/null; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6f: sources or patches changed"; fi
$(SMR6F_SRC)/applied: $(SMR6F_BUILD)/sources.signature
	rm -rf $(SMR6F_SRC)
	@mkdir -p $(SMR6F_SRC)
	cp -r rtl tb $(SMR6F_SRC)/
	@for patch in $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES) $(SMR6F_PATCHES) $(MEND_PATCHES) $(SMR6F_MEND_PATCHES); do \
	  echo "smr6f: applying $$patch"; \
	  patch -p1 -s -d $(SMR6F_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# the RTL's own signature, so that a bench patch leaves synthesis alone
$(SMR6F_SRC)/rtl.signature: $(SMR6F_SRC)/applied
	@md5sum $(SMR6F_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6f: RTL changed"; fi

# synthesis of both levels of the grade, against its own constraints
smr6f-synth: smr6f-synth-core smr6f-synth-chip
smr6f-synth-core: $(SMR6F_SYNTH)/smr6f_core.v
smr6f-synth-chip: $(SMR6F_SYNTH)/smr6f_chip.v

$(SMR6F_SYNTH)/smr6f_%.f: designs/smr6f_%.json scripts/design_files.py $(SMR6F_SRC)/rtl.signature
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SMR6F_SYNTH)/smr6f_core.v: $(SMR6F_SYNTH)/smr6f_core.f flow/sdc/smr6f_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr6f_core, log in $(SMR6F_SYNTH)/smr6f_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6f_core $< flow/sdc/smr6f_core.sdc $(SMR6F_SYNTH) > $(SMR6F_SYNTH)/smr6f_core.log 2>&1 \
	  || { tail -n 30 $(SMR6F_SYNTH)/smr6f_core.log; echo "synth: smr6f_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6F_SYNTH) smr6f_core

$(SMR6F_SYNTH)/smr6f_chip.v: $(SMR6F_SYNTH)/smr6f_chip.f flow/sdc/smr6f_chip.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr6f_chip, log in $(SMR6F_SYNTH)/smr6f_chip.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6f_chip $< flow/sdc/smr6f_chip.sdc $(SMR6F_SYNTH) > $(SMR6F_SYNTH)/smr6f_chip.log 2>&1 \
	  || { tail -n 30 $(SMR6F_SYNTH)/smr6f_chip.log; echo "synth: smr6f_chip failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6F_SYNTH) smr6f_chip

# The grade's core layout, by the core flow's own rules with the grade's
# names, netlist and settings, on the six-channel part's outline, in the
# four modes with clk_core at 7.636 ns in func and bist
SMR6F_CORE_BUILD := build/smr6f_core
SMR6F_CORE_MODES := func bist shift capture
SMR6F_CORE_SDC_func := flow/sdc/smr6f_core.sdc
SMR6F_CORE_SDC_bist := flow/sdc/smr6f_core_bist.sdc
SMR6F_CORE_SDC_capture := flow/sdc/smr6_core_capture.sdc
SMR6F_CORE_VARS = CORE_DESIGN=smr6f_core CORE_BUILD=$(SMR6F_CORE_BUILD) CORE_NETLIST=$(SMR6F_SYNTH)/smr6f_core.v \
  CORE_SIZE=flow/smr6/size.tcl PART_SETTINGS=flow/smr6f/core.tcl PART_BASE_SETTINGS=flow/smr6/core.tcl \
  CORE_MODES="$(SMR6F_CORE_MODES)" CORE_SDC_func=$(SMR6F_CORE_SDC_func) CORE_SDC_bist=$(SMR6F_CORE_SDC_bist) \
  CORE_SDC_capture=$(SMR6F_CORE_SDC_capture) CORE_VIEWS_SDC=flow/sdc/smr6f_core_views.sdc

.PHONY: smr6f-core smr6f-core-place smr6f-core-cts smr6f-core-groute smr6f-core-route smr6f-core-eco smr6f-core-gds smr6f-core-views
smr6f-core: smr6f-core-gds smr6f-core-views
smr6f-core-place smr6f-core-cts smr6f-core-groute smr6f-core-route smr6f-core-eco smr6f-core-gds smr6f-core-views: $(SMR6F_SYNTH)/smr6f_core.v
	$(MAKE) --no-print-directory $(SMR6F_CORE_VARS) $(patsubst smr6f-%,%,$@)

# The grade's chip, by the chip flow's own rules around the grade's routed
# core, on the six-channel part's die and pad ring
SMR6F_CHIP_BUILD ?= build/smr6f_chip
SMR6F_CHIP_MODES := func bist shift capture
SMR6F_CHIP_VARS = $(SMR6F_CORE_VARS) CHIP_DESIGN=smr6f_chip CHIP_BUILD=$(SMR6F_CHIP_BUILD) \
  CHIP_NETLIST=$(SMR6F_SYNTH)/smr6f_chip.v CHIP_MODES="$(SMR6F_CHIP_MODES)" \
  CHIP_SDC_func=flow/sdc/smr6f_chip.sdc CHIP_SDC_bist=flow/sdc/smr6f_chip_bist.sdc CHIP_SDC_capture=flow/sdc/smr6_chip_capture.sdc

.PHONY: smr6f-chip smr6f-chip-floorplan smr6f-chip-grid smr6f-chip-place smr6f-chip-route smr6f-chip-odb smr6f-chip-views smr6f-chip-gds
smr6f-chip smr6f-chip-floorplan smr6f-chip-grid smr6f-chip-place smr6f-chip-route smr6f-chip-odb smr6f-chip-views smr6f-chip-gds: $(SMR6F_SYNTH)/smr6f_chip.v
	$(MAKE) --no-print-directory $(SMR6F_CHIP_VARS) $(patsubst smr6f-%,%,$@)

# The grade's checks of every landing beside its bench: equivalence of the
# placed core, the early sign-off of both levels on the placed core and the
# synthesized chip, and the floorplan targets
.PHONY: equiv-place-smr6f early-smr6f early-core-smr6f early-chip-smr6f core-check-smr6f
equiv-place-smr6f: smr6f-core-place
	$(EQUIV_RUN) smr6f_core $(SMR6F_SYNTH)/smr6f_core.f $(SMR6F_CORE_BUILD)/3_place.v $(SMR6F_SYNTH)/smr6f_core_stages $(EQ_BUILD)/smr6f-place

early-smr6f: early-core-smr6f early-chip-smr6f
early-core-smr6f: smr6f-core-place $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_core.toml --early $(SMR6F_CORE_BUILD)/3_place.def --out $(SIGNOFF_BUILD)/early-smr6f_core
early-chip-smr6f: $(SMR6F_SYNTH)/smr6f_chip.v $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_chip.toml --early $(SMR6F_SYNTH)/smr6f_chip.v --out $(SIGNOFF_BUILD)/early-smr6f_chip

core-check-smr6f: smr6f-core-place
	PART_SETTINGS=flow/smr6f/core.tcl python3 scripts/check_floorplan.py --settings $(CORE_FLOW)/settings.tcl \
	  --floorplan $(SMR6F_CORE_BUILD)/1_floorplan.def --placed $(SMR6F_CORE_BUILD)/3_place.def --spares 'spare_*' --pending-key smr6f_core

# sign-off of both levels, the core before its chip
.PHONY: signoff-smr6f-core signoff-smr6f-chip
signoff-smr6f-core: $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_core.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6f_core
signoff-smr6f-chip: $(SMR6F_SRC)/applied
	$(SIGNOFF) signoff/smr6f_chip.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6f_chip

# The own checks on the grade's layouts, with its names, settings, spares,
# constraints at 7.636 ns, bench and pad list, the flat simulation of the
# MBIST, index, registers and drops runs, and the four-state reset check
SMR6F_OWN_BUILD ?= build/own-smr6f
SMR6F_OWN_VARS = CORE_BUILD=$(SMR6F_CORE_BUILD) CHIP_BUILD=$(SMR6F_CHIP_BUILD) \
  SIGNOFF_CORE=$(SIGNOFF_BUILD)/smr6f_core SIGNOFF_CHIP=$(SIGNOFF_BUILD)/smr6f_chip \
  CHECK_CORE_TOP=smr6f_core CHECK_CHIP_TOP=smr6f_chip CHECK_PART_SETTINGS=flow/smr6f/core.tcl CHECK_SIZE=flow/smr6/size.tcl \
  CHECK_SPARES='spare_*' UTILIZATION_START=$(SMR6F_CORE_BUILD) SKEW_SDC=flow/sdc/smr6f_core.sdc \
  FLAT_SDC_func=flow/sdc/smr6f_chip.sdc FLAT_SDC_bist=flow/sdc/smr6f_chip_bist.sdc \
  FLAT_CORE_SDC_func=flow/sdc/smr6f_core.sdc FLAT_CORE_SDC_bist=flow/sdc/smr6f_core_bist.sdc \
  FLAT_SDC_capture="flow/sdc/smr6_chip_capture.sdc flow/sdc/smr_chip_shift_flat.sdc" FLAT_CORE_SDC_capture=flow/sdc/smr6_core_capture.sdc \
  FLAT_SIM_DESIGN=designs/smr6f_chip.json FLAT_SIM_CELLS=$(SMR6F_SRC)/tb/cells FLAT_SIM_TESTS="mbist index registers drops" \
  RESET_X_DESIGN=designs/smr6f_chip.json RESET_X_SRC=$(SMR6F_SRC) \
  PAD_TITLE="Jamnagar-SMR fast grade pad list" PAD_TARGET=own-checks-smr6f \
  OWN_CHECKS="$(OWN_CHECKS) reset-x-check"
.PHONY: own-checks-smr6f own-checks-smr6f-bad
own-checks-smr6f: $(SMR6F_SRC)/applied
	@mkdir -p $(SMR6F_OWN_BUILD)/padlist
	@$(MAKE) --no-print-directory $(SMR6F_OWN_VARS) OWN_BUILD=$(SMR6F_OWN_BUILD) PAD_BUILD=$(SMR6F_OWN_BUILD)/padlist \
	  PAD_OUT=$(SMR6F_OWN_BUILD)/padlist/pad_list_smr6f.rst own-checks
own-checks-smr6f-bad: $(SMR6F_SRC)/applied
	@mkdir -p $(SMR6F_OWN_BUILD)-bad/padlist
	@$(MAKE) --no-print-directory $(SMR6F_OWN_VARS) OWN_BUILD=$(SMR6F_OWN_BUILD)-bad PAD_BUILD=$(SMR6F_OWN_BUILD)-bad/padlist \
	  PAD_OUT=$(SMR6F_OWN_BUILD)-bad/padlist/pad_list_smr6f.rst own-checks-bad
