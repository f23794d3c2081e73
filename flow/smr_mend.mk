# Release 1.6: the four-channel part smr_core in smr_chip with the engine
# mends, laid out anew on the outline and pad ring of release 1.0

# patches common to every current part, after the part's released ones
MEND_PATCHES := $(sort $(wildcard mends/*.patch))

SMR_MEND_BUILD ?= build/smr_mend
SMR_MEND_SRC   := $(SMR_MEND_BUILD)/src
SMR_MEND_SYNTH := $(SMR_MEND_BUILD)/synth
SMR_MEND_PATCHES := $(sort $(wildcard smr_mend/*.patch))

.PHONY: smr-mend-sources smr-mend-synth smr-mend-synth-core smr-mend-synth-chip

# Copy the frozen sources and apply the patches of release 1.1, then the
# mends and the part's own bench patches, each folder in name order. The
# copy is made again only when a source or patch changes by content.
smr-mend-sources: $(SMR_MEND_SRC)/applied
$(SMR_MEND_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh tb/unit/* tb/cells/* $(ECO1_PATCHES) $(MEND_PATCHES) $(SMR_MEND_PATCHES) /dev/null; } > $@.new \
	  || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr-mend: sources or patches changed"; fi
$(SMR_MEND_SRC)/applied: $(SMR_MEND_BUILD)/sources.signature
	rm -rf $(SMR_MEND_SRC)
	@mkdir -p $(SMR_MEND_SRC)
	cp -r rtl tb $(SMR_MEND_SRC)/
	@for patch in $(ECO1_PATCHES) $(MEND_PATCHES) $(SMR_MEND_PATCHES); do \
	  echo "smr-mend: applying $$patch"; \
	  patch -p1 -s -d $(SMR_MEND_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The RTL's own signature, so that a bench patch leaves synthesis alone.
# It stays beside the copy, which a changed patch removes.
$(SMR_MEND_BUILD)/rtl.signature: $(SMR_MEND_SRC)/applied
	@md5sum $(SMR_MEND_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr-mend: RTL changed"; fi

# synthesis of both levels
smr-mend-synth: smr-mend-synth-core smr-mend-synth-chip
smr-mend-synth-core: $(SMR_MEND_SYNTH)/smr_core.v
smr-mend-synth-chip: $(SMR_MEND_SYNTH)/smr_chip.v

$(SMR_MEND_SYNTH)/smr_%.f: designs/smr_%_mend.json scripts/design_files.py $(SMR_MEND_BUILD)/rtl.signature
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SMR_MEND_SYNTH)/smr_core.v: $(SMR_MEND_SYNTH)/smr_core.f flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: mended smr_core, log in $(SMR_MEND_SYNTH)/smr_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr_core $< flow/sdc/smr_core.sdc $(SMR_MEND_SYNTH) > $(SMR_MEND_SYNTH)/smr_core.log 2>&1 \
	  || { tail -n 30 $(SMR_MEND_SYNTH)/smr_core.log; echo "synth: mended smr_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR_MEND_SYNTH) smr_core

$(SMR_MEND_SYNTH)/smr_chip.v: $(SMR_MEND_SYNTH)/smr_chip.f flow/sdc/smr_chip.sdc $(SYNTH_SCRIPT)
	@echo "synth: mended smr_chip, log in $(SMR_MEND_SYNTH)/smr_chip.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr_chip $< flow/sdc/smr_chip.sdc $(SMR_MEND_SYNTH) > $(SMR_MEND_SYNTH)/smr_chip.log 2>&1 \
	  || { tail -n 30 $(SMR_MEND_SYNTH)/smr_chip.log; echo "synth: mended smr_chip failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR_MEND_SYNTH) smr_chip

# The core, by the core flow's own rules with the mended netlist, on the
# core side of release 1.0, in the four modes of release 1.1. The pictures
# stay in the build folder, beside those of release 1.0 in the documents.
SMR_MEND_CORE_BUILD := build/smr_mend_core
SMR_MEND_CORE_MODES := func bist shift capture
SMR_MEND_CORE_SDC_capture := flow/sdc/smr_core_capture.sdc
SMR_MEND_CORE_VARS = CORE_DESIGN=smr_core CORE_BUILD=$(SMR_MEND_CORE_BUILD) CORE_NETLIST=$(SMR_MEND_SYNTH)/smr_core.v \
  CORE_SIZE=flow/size.tcl PART_SETTINGS=flow/smr_mend/core.tcl CORE_MODES="$(SMR_MEND_CORE_MODES)" \
  CORE_SDC_capture=$(SMR_MEND_CORE_SDC_capture) CORE_VIEWS_SDC=flow/sdc/smr_mend_core_views.sdc \
  CORE_IMAGE=$(SMR_MEND_CORE_BUILD)/smr_core_small.png THREADS=$(THREADS)

.PHONY: smr-mend-core smr-mend-core-place smr-mend-core-cts smr-mend-core-groute smr-mend-core-route smr-mend-core-eco
.PHONY: smr-mend-core-gds smr-mend-core-views
smr-mend-core: smr-mend-core-gds smr-mend-core-views
smr-mend-core-place smr-mend-core-cts smr-mend-core-groute smr-mend-core-route smr-mend-core-eco smr-mend-core-gds smr-mend-core-views: \
  $(SMR_MEND_SYNTH)/smr_core.v
	$(MAKE) --no-print-directory $(SMR_MEND_CORE_VARS) $(patsubst smr-mend-%,%,$@)

# the chip, by the chip flow's own rules around the routed core, on the
# die and pad ring of release 1.0
SMR_MEND_CHIP_BUILD := build/smr_mend_chip
SMR_MEND_CHIP_MODES := func bist shift capture
SMR_MEND_CHIP_VARS = $(SMR_MEND_CORE_VARS) CHIP_DESIGN=smr_chip CHIP_BUILD=$(SMR_MEND_CHIP_BUILD) \
  CHIP_NETLIST=$(SMR_MEND_SYNTH)/smr_chip.v CHIP_MODES="$(SMR_MEND_CHIP_MODES)" CHIP_SDC_capture=flow/sdc/smr_chip_capture.sdc \
  CHIP_IMAGE=$(SMR_MEND_CHIP_BUILD)/smr_chip_small.png

.PHONY: smr-mend-chip smr-mend-chip-floorplan smr-mend-chip-grid smr-mend-chip-place smr-mend-chip-route smr-mend-chip-odb
.PHONY: smr-mend-chip-views smr-mend-chip-gds
smr-mend-chip smr-mend-chip-floorplan smr-mend-chip-grid smr-mend-chip-place smr-mend-chip-route smr-mend-chip-odb smr-mend-chip-views \
  smr-mend-chip-gds: $(SMR_MEND_SYNTH)/smr_chip.v
	$(MAKE) --no-print-directory $(SMR_MEND_CHIP_VARS) $(patsubst smr-mend-%,%,$@)

# bench runs of the sign-off on the part's sources; the chip's coverage and
# mutants are drawn over the RTL of both levels, so the core takes the bench alone
.PHONY: bench-smr-mend bench-chip-smr-mend bench-core-smr-mend
bench-smr-mend: bench-chip-smr-mend bench-core-smr-mend
bench-chip-smr-mend: $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_chip_mend.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr_chip-mend
bench-core-smr-mend: $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_core_mend.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr_core-mend

# random start states of the chip bench, and the four-state reset check
SMR_MEND_OWN_BUILD ?= build/own-smr-mend
.PHONY: bench-starts-smr-mend reset-x-smr-mend
bench-starts-smr-mend: $(SMR_MEND_SRC)/applied
	$(BENCH_STARTS) --design designs/smr_chip_mend.json --work $(SMR_MEND_OWN_BUILD)/bench-starts
reset-x-smr-mend: $(SMR_MEND_SRC)/applied
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr_chip_mend.json RESET_X_SRC=$(SMR_MEND_SRC) \
	  OWN_BUILD=$(SMR_MEND_OWN_BUILD) reset-x-check

# Quick checks on the placed core and the synthesized chip: equivalence,
# the early sign-off of both levels and the floorplan targets
.PHONY: equiv-place-smr-mend early-smr-mend early-core-smr-mend early-chip-smr-mend core-check-smr-mend
equiv-place-smr-mend: smr-mend-core-place
	$(EQUIV_RUN) smr_core $(SMR_MEND_SYNTH)/smr_core.f $(SMR_MEND_CORE_BUILD)/3_place.v $(SMR_MEND_SYNTH)/smr_core_stages \
	  $(EQ_BUILD)/smr-mend-place

early-smr-mend: early-core-smr-mend early-chip-smr-mend
early-core-smr-mend: smr-mend-core-place $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_core_mend.toml --early $(SMR_MEND_CORE_BUILD)/3_place.def --out $(SIGNOFF_BUILD)/early-smr_core-mend
early-chip-smr-mend: $(SMR_MEND_SYNTH)/smr_chip.v $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_chip_mend.toml --early $(SMR_MEND_SYNTH)/smr_chip.v --out $(SIGNOFF_BUILD)/early-smr_chip-mend

core-check-smr-mend: smr-mend-core-place
	PART_SETTINGS=flow/smr_mend/core.tcl python3 scripts/check_floorplan.py --settings $(CORE_FLOW)/settings.tcl \
	  --floorplan $(SMR_MEND_CORE_BUILD)/1_floorplan.def --placed $(SMR_MEND_CORE_BUILD)/3_place.def --spares 'spare_*' \
	  --pending-key smr_core-mend

# sign-off of both levels, the core before its chip
.PHONY: signoff-smr-mend-core signoff-smr-mend-chip
signoff-smr-mend-core: $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_core_mend.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_core-mend
signoff-smr-mend-chip: $(SMR_MEND_SRC)/applied
	$(SIGNOFF) signoff/smr_chip_mend.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_chip-mend

# The own checks on the part's layouts, with its settings, spares, the
# constraints of release 1.1, its bench and pad list, and the four-state
# reset check. A failing check is open only under a row of the part's own
# configuration name in signoff/pending.
SMR_MEND_OWN_VARS = CORE_BUILD=$(SMR_MEND_CORE_BUILD) CHIP_BUILD=$(SMR_MEND_CHIP_BUILD) \
  SIGNOFF_CORE=$(SIGNOFF_BUILD)/smr_core-mend SIGNOFF_CHIP=$(SIGNOFF_BUILD)/smr_chip-mend \
  CHECK_CORE_TOP=smr_core CHECK_CHIP_TOP=smr_chip CHECK_PART_SETTINGS=flow/smr_mend/core.tcl CHECK_SIZE=flow/size.tcl \
  CHECK_SPARES='spare_*' UTILIZATION_START=$(SMR_MEND_CORE_BUILD) OWN_PENDING_KEY=smr_core-mend \
  FLAT_SIM_DESIGN=designs/smr_chip_mend.json FLAT_SIM_CELLS=$(SMR_MEND_SRC)/tb/cells \
  RESET_X_DESIGN=designs/smr_chip_mend.json RESET_X_SRC=$(SMR_MEND_SRC) \
  PAD_TITLE="Jamnagar-SMR pad list" PAD_TARGET=own-checks-smr-mend \
  OWN_CHECKS="$(OWN_CHECKS) reset-x-check"
.PHONY: own-checks-smr-mend own-checks-smr-mend-bad
own-checks-smr-mend: $(SMR_MEND_SRC)/applied
	@mkdir -p $(SMR_MEND_OWN_BUILD)/padlist
	@$(MAKE) --no-print-directory $(SMR_MEND_OWN_VARS) OWN_BUILD=$(SMR_MEND_OWN_BUILD) PAD_BUILD=$(SMR_MEND_OWN_BUILD)/padlist \
	  PAD_OUT=$(SMR_MEND_OWN_BUILD)/padlist/pad_list.rst own-checks
own-checks-smr-mend-bad: $(SMR_MEND_SRC)/applied
	@mkdir -p $(SMR_MEND_OWN_BUILD)/bad/padlist
	@$(MAKE) --no-print-directory $(SMR_MEND_OWN_VARS) OWN_BUILD=$(SMR_MEND_OWN_BUILD)/bad PAD_BUILD=$(SMR_MEND_OWN_BUILD)/bad/padlist \
	  PAD_OUT=$(SMR_MEND_OWN_BUILD)/bad/padlist/pad_list.rst own-checks-bad
