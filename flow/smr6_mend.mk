# Release 1.7: the six-channel part smr6_core in smr6_chip with the RTL of
# release 1.3 and the engine mends, laid out anew on the six-channel outline

SMR6_MEND_BUILD ?= build/smr6_mend
SMR6_MEND_SRC   := $(SMR6_MEND_BUILD)/src
SMR6_MEND_SYNTH := $(SMR6_MEND_BUILD)/synth
SMR6_MEND_PATCHES := $(sort $(wildcard smr6_mend/*.patch))

.PHONY: smr6-mend-sources smr6-mend-synth smr6-mend-synth-core smr6-mend-synth-chip

# Copy the frozen sources and apply the patches of releases 1.1 to 1.3,
# then the mends and the part's own bench patches, each folder in name
# order. The copy is made again only when a source or patch changes by
# content.
smr6-mend-sources: $(SMR6_MEND_SRC)/applied
$(SMR6_MEND_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh tb/unit/* tb/cells/* $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES) \
	  $(MEND_PATCHES) $(SMR6_MEND_PATCHES) /dev/null; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6-mend: sources or patches changed"; fi
$(SMR6_MEND_SRC)/applied: $(SMR6_MEND_BUILD)/sources.signature
	rm -rf $(SMR6_MEND_SRC)
	@mkdir -p $(SMR6_MEND_SRC)
	cp -r rtl tb $(SMR6_MEND_SRC)/
	@for patch in $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES) $(MEND_PATCHES) $(SMR6_MEND_PATCHES); do \
	  echo "smr6-mend: applying $$patch"; \
	  patch -p1 -s -d $(SMR6_MEND_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The RTL's own signature, so that a bench patch leaves synthesis alone.
# It stays beside the copy, which a changed patch removes.
$(SMR6_MEND_BUILD)/rtl.signature: $(SMR6_MEND_SRC)/applied
	@md5sum $(SMR6_MEND_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6-mend: RTL changed"; fi

# synthesis of both levels
smr6-mend-synth: smr6-mend-synth-core smr6-mend-synth-chip
smr6-mend-synth-core: $(SMR6_MEND_SYNTH)/smr6_core.v
smr6-mend-synth-chip: $(SMR6_MEND_SYNTH)/smr6_chip.v

$(SMR6_MEND_SYNTH)/smr6_%.f: designs/smr6_%_mend.json scripts/design_files.py $(SMR6_MEND_BUILD)/rtl.signature
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SMR6_MEND_SYNTH)/smr6_core.v: $(SMR6_MEND_SYNTH)/smr6_core.f flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: mended smr6_core, log in $(SMR6_MEND_SYNTH)/smr6_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6_core $< flow/sdc/smr_core.sdc $(SMR6_MEND_SYNTH) > $(SMR6_MEND_SYNTH)/smr6_core.log 2>&1 \
	  || { tail -n 30 $(SMR6_MEND_SYNTH)/smr6_core.log; echo "synth: mended smr6_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6_MEND_SYNTH) smr6_core

$(SMR6_MEND_SYNTH)/smr6_chip.v: $(SMR6_MEND_SYNTH)/smr6_chip.f flow/sdc/smr_chip.sdc $(SYNTH_SCRIPT)
	@echo "synth: mended smr6_chip, log in $(SMR6_MEND_SYNTH)/smr6_chip.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6_chip $< flow/sdc/smr_chip.sdc $(SMR6_MEND_SYNTH) > $(SMR6_MEND_SYNTH)/smr6_chip.log 2>&1 \
	  || { tail -n 30 $(SMR6_MEND_SYNTH)/smr6_chip.log; echo "synth: mended smr6_chip failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6_MEND_SYNTH) smr6_chip

# The core, by the core flow's own rules with the mended netlist, on the
# six-channel part's outline and floorplan, in its four modes. The pictures
# stay in the build folder, beside those of release 1.2 in the documents.
SMR6_MEND_CORE_BUILD := build/smr6_mend_core
SMR6_MEND_CORE_MODES := func bist shift capture
SMR6_MEND_CORE_VARS = CORE_DESIGN=smr6_core CORE_BUILD=$(SMR6_MEND_CORE_BUILD) CORE_NETLIST=$(SMR6_MEND_SYNTH)/smr6_core.v \
  CORE_SIZE=flow/smr6/size.tcl PART_SETTINGS=flow/smr6_mend/core.tcl PART_BASE_SETTINGS="flow/smr6/core.tcl flow/smr_mend/core.tcl" \
  CORE_MODES="$(SMR6_MEND_CORE_MODES)" CORE_SDC_capture=$(SMR6_CORE_SDC_capture) CORE_VIEWS_SDC=flow/sdc/smr_mend_core_views.sdc \
  CORE_IMAGE=$(SMR6_MEND_CORE_BUILD)/smr6_core_small.png THREADS=$(THREADS)

.PHONY: smr6-mend-core smr6-mend-core-place smr6-mend-core-cts smr6-mend-core-groute smr6-mend-core-route smr6-mend-core-eco
.PHONY: smr6-mend-core-gds smr6-mend-core-views
smr6-mend-core: smr6-mend-core-gds smr6-mend-core-views
smr6-mend-core-place smr6-mend-core-cts smr6-mend-core-groute smr6-mend-core-route smr6-mend-core-eco smr6-mend-core-gds \
  smr6-mend-core-views: $(SMR6_MEND_SYNTH)/smr6_core.v
	$(MAKE) --no-print-directory $(SMR6_MEND_CORE_VARS) $(patsubst smr6-mend-%,%,$@)

# the chip, by the chip flow's own rules around the routed core, on the
# six-channel part's die and pad ring
SMR6_MEND_CHIP_BUILD := build/smr6_mend_chip
SMR6_MEND_CHIP_MODES := func bist shift capture
SMR6_MEND_CHIP_VARS = $(SMR6_MEND_CORE_VARS) CHIP_DESIGN=smr6_chip CHIP_BUILD=$(SMR6_MEND_CHIP_BUILD) \
  CHIP_NETLIST=$(SMR6_MEND_SYNTH)/smr6_chip.v CHIP_MODES="$(SMR6_MEND_CHIP_MODES)" CHIP_SDC_capture=$(SMR6_CHIP_SDC_capture) \
  CHIP_IMAGE=$(SMR6_MEND_CHIP_BUILD)/smr6_chip_small.png

.PHONY: smr6-mend-chip smr6-mend-chip-floorplan smr6-mend-chip-grid smr6-mend-chip-place smr6-mend-chip-route smr6-mend-chip-odb
.PHONY: smr6-mend-chip-views smr6-mend-chip-gds
smr6-mend-chip smr6-mend-chip-floorplan smr6-mend-chip-grid smr6-mend-chip-place smr6-mend-chip-route smr6-mend-chip-odb \
  smr6-mend-chip-views smr6-mend-chip-gds: $(SMR6_MEND_SYNTH)/smr6_chip.v
	$(MAKE) --no-print-directory $(SMR6_MEND_CHIP_VARS) $(patsubst smr6-mend-%,%,$@)

# bench runs of the sign-off on the part's sources; the chip's coverage and
# mutants are drawn over the RTL of both levels, so the core takes the bench alone
.PHONY: bench-smr6-mend bench-chip-smr6-mend bench-core-smr6-mend
bench-smr6-mend: bench-chip-smr6-mend bench-core-smr6-mend
bench-chip-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip_mend.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr6_chip-mend
bench-core-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_core_mend.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr6_core-mend

# Random start states of the chip bench (registers, the short chip reset
# and the sample drop), and the four-state reset check with the ID of
# release 1.3
SMR6_MEND_OWN_BUILD ?= build/own-smr6-mend
SMR6_MEND_STARTS_TESTS = registers "resets +quick" "drops +quick"
.PHONY: bench-starts-smr6-mend reset-x-smr6-mend
bench-starts-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(BENCH_STARTS) --design designs/smr6_chip_mend.json --tests $(SMR6_MEND_STARTS_TESTS) --work $(SMR6_MEND_OWN_BUILD)/bench-starts
reset-x-smr6-mend: $(SMR6_MEND_SRC)/applied
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6_chip_mend.json RESET_X_SRC=$(SMR6_MEND_SRC) \
	  OWN_BUILD=$(SMR6_MEND_OWN_BUILD) reset-x-check

# Quick checks on the placed core and the synthesized chip: equivalence,
# the early sign-off of both levels and the floorplan targets
.PHONY: equiv-place-smr6-mend early-smr6-mend early-core-smr6-mend early-chip-smr6-mend core-check-smr6-mend
equiv-place-smr6-mend: smr6-mend-core-place
	$(EQUIV_RUN) smr6_core $(SMR6_MEND_SYNTH)/smr6_core.f $(SMR6_MEND_CORE_BUILD)/3_place.v $(SMR6_MEND_SYNTH)/smr6_core_stages \
	  $(EQ_BUILD)/smr6-mend-place

early-smr6-mend: early-core-smr6-mend early-chip-smr6-mend
early-core-smr6-mend: smr6-mend-core-place $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_core_mend.toml --early $(SMR6_MEND_CORE_BUILD)/3_place.def --out $(SIGNOFF_BUILD)/early-smr6_core-mend
early-chip-smr6-mend: $(SMR6_MEND_SYNTH)/smr6_chip.v $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip_mend.toml --early $(SMR6_MEND_SYNTH)/smr6_chip.v --out $(SIGNOFF_BUILD)/early-smr6_chip-mend

core-check-smr6-mend: smr6-mend-core-place
	PART_SETTINGS=flow/smr6_mend/core.tcl python3 scripts/check_floorplan.py --settings $(CORE_FLOW)/settings.tcl \
	  --floorplan $(SMR6_MEND_CORE_BUILD)/1_floorplan.def --placed $(SMR6_MEND_CORE_BUILD)/3_place.def --spares 'spare_*' \
	  --pending-key smr6_core-mend

# sign-off of both levels, the core before its chip
.PHONY: signoff-smr6-mend-core signoff-smr6-mend-chip
signoff-smr6-mend-core: $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_core_mend.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_core-mend
signoff-smr6-mend-chip: $(SMR6_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip_mend.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_chip-mend

# The own checks on the part's layouts, with its names, settings, size,
# spares, capture constraints, bench and pad list, the flat simulation of
# the MBIST, index, registers and drops runs, and the four-state reset
# check. A failing check is open only under a row of the part's own
# configuration name in signoff/pending.
SMR6_MEND_OWN_VARS = CORE_BUILD=$(SMR6_MEND_CORE_BUILD) CHIP_BUILD=$(SMR6_MEND_CHIP_BUILD) \
  SIGNOFF_CORE=$(SIGNOFF_BUILD)/smr6_core-mend SIGNOFF_CHIP=$(SIGNOFF_BUILD)/smr6_chip-mend \
  CHECK_CORE_TOP=smr6_core CHECK_CHIP_TOP=smr6_chip CHECK_PART_SETTINGS=flow/smr6_mend/core.tcl CHECK_SIZE=flow/smr6/size.tcl \
  CHECK_SPARES='spare_*' UTILIZATION_START=$(SMR6_MEND_CORE_BUILD) OWN_PENDING_KEY=smr6_core-mend \
  FLAT_SDC_capture="flow/sdc/smr6_chip_capture.sdc flow/sdc/smr_chip_shift_flat.sdc" FLAT_CORE_SDC_capture=flow/sdc/smr6_core_capture.sdc \
  FLAT_SIM_DESIGN=designs/smr6_chip_mend.json FLAT_SIM_CELLS=$(SMR6_MEND_SRC)/tb/cells FLAT_SIM_TESTS="mbist index registers drops" \
  RESET_X_DESIGN=designs/smr6_chip_mend.json RESET_X_SRC=$(SMR6_MEND_SRC) \
  PAD_TITLE="Jamnagar-SMR six-channel pad list" PAD_TARGET=own-checks-smr6-mend \
  OWN_CHECKS="$(OWN_CHECKS) reset-x-check"
.PHONY: own-checks-smr6-mend own-checks-smr6-mend-bad
own-checks-smr6-mend: $(SMR6_MEND_SRC)/applied
	@mkdir -p $(SMR6_MEND_OWN_BUILD)/padlist
	@$(MAKE) --no-print-directory $(SMR6_MEND_OWN_VARS) OWN_BUILD=$(SMR6_MEND_OWN_BUILD) PAD_BUILD=$(SMR6_MEND_OWN_BUILD)/padlist \
	  PAD_OUT=$(SMR6_MEND_OWN_BUILD)/padlist/pad_list_smr6.rst own-checks
own-checks-smr6-mend-bad: $(SMR6_MEND_SRC)/applied
	@mkdir -p $(SMR6_MEND_OWN_BUILD)/bad/padlist
	@$(MAKE) --no-print-directory $(SMR6_MEND_OWN_VARS) OWN_BUILD=$(SMR6_MEND_OWN_BUILD)/bad PAD_BUILD=$(SMR6_MEND_OWN_BUILD)/bad/padlist \
	  PAD_OUT=$(SMR6_MEND_OWN_BUILD)/bad/padlist/pad_list_smr6.rst own-checks-bad
