# Six-channel part smr6: sources and synthesis

SMR6_BUILD ?= build/smr6
SMR6_SRC   := $(SMR6_BUILD)/src
SMR6_PATCHES := $(sort $(wildcard smr6/*.patch))
SMR6_SYNTH := $(SMR6_BUILD)/synth

.PHONY: smr6-sources smr6-synth smr6-synth-core smr6-synth-chip

# Copy the frozen sources, apply the bench patches of release 1.1 and then
# the part's own patches, in name order. The copy is made again only when a
# source or patch changes by content.
smr6-sources: $(SMR6_SRC)/applied
$(SMR6_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh $(ECO1_PATCHES) $(SMR6_PATCHES) /dev/null; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6: sources or patches changed"; fi
$(SMR6_SRC)/applied: $(SMR6_BUILD)/sources.signature
	rm -rf $(SMR6_SRC)
	@mkdir -p $(SMR6_SRC)
	cp -r rtl tb $(SMR6_SRC)/
	@for patch in $(ECO1_PATCHES) $(SMR6_PATCHES); do \
	  echo "smr6: applying $$patch"; \
	  patch -p1 -s -d $(SMR6_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The RTL's own signature, so that a bench patch leaves synthesis alone
$(SMR6_SRC)/rtl.signature: $(SMR6_SRC)/applied
	@md5sum $(SMR6_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6: RTL changed"; fi

# synthesis of both levels of the part
smr6-synth: smr6-synth-core smr6-synth-chip
smr6-synth-core: $(SMR6_SYNTH)/smr6_core.v
smr6-synth-chip: $(SMR6_SYNTH)/smr6_chip.v

$(SMR6_SYNTH)/smr6_%.f: designs/smr6_%.json scripts/design_files.py $(SMR6_SRC)/rtl.signature
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SMR6_SYNTH)/smr6_core.v: $(SMR6_SYNTH)/smr6_core.f flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr6_core, log in $(SMR6_SYNTH)/smr6_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6_core $< flow/sdc/smr_core.sdc $(SMR6_SYNTH) > $(SMR6_SYNTH)/smr6_core.log 2>&1 \
	  || { tail -n 30 $(SMR6_SYNTH)/smr6_core.log; echo "synth: smr6_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6_SYNTH) smr6_core

$(SMR6_SYNTH)/smr6_chip.v: $(SMR6_SYNTH)/smr6_chip.f flow/sdc/smr_chip.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr6_chip, log in $(SMR6_SYNTH)/smr6_chip.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6_chip $< flow/sdc/smr_chip.sdc $(SMR6_SYNTH) > $(SMR6_SYNTH)/smr6_chip.log 2>&1 \
	  || { tail -n 30 $(SMR6_SYNTH)/smr6_chip.log; echo "synth: smr6_chip failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6_SYNTH) smr6_chip

# Rewrite the part's core and die sides from its first synthesis, spares
# counted. Run by hand, as for the four-channel part.
.PHONY: smr6-size
smr6-size: $(SMR6_SYNTH)/smr6_core.v
	$(PYTHON) scripts/floorplan_size.py $(SMR6_SYNTH) --top smr6_core --spares flow/smr6/core.tcl > flow/smr6/size.tcl

# The part's core layout, by the core flow's own rules with the part's
# names, netlist, size, settings and the four modes
SMR6_CORE_BUILD := build/smr6_core
SMR6_CORE_MODES := func bist shift capture
SMR6_CORE_SDC_capture ?= flow/sdc/smr6_core_capture.sdc
SMR6_CORE_VARS = CORE_DESIGN=smr6_core CORE_BUILD=$(SMR6_CORE_BUILD) CORE_NETLIST=$(SMR6_SYNTH)/smr6_core.v \
  CORE_SIZE=flow/smr6/size.tcl PART_SETTINGS=flow/smr6/core.tcl CORE_MODES="$(SMR6_CORE_MODES)" \
  CORE_SDC_capture=$(SMR6_CORE_SDC_capture) CORE_VIEWS_SDC=flow/sdc/smr6_core_views.sdc

.PHONY: smr6-core smr6-core-place smr6-core-cts smr6-core-groute smr6-core-route smr6-core-gds smr6-core-views
smr6-core: smr6-core-gds smr6-core-views
smr6-core-place smr6-core-cts smr6-core-groute smr6-core-route smr6-core-gds smr6-core-views: $(SMR6_SYNTH)/smr6_core.v
	$(MAKE) --no-print-directory $(SMR6_CORE_VARS) $(patsubst smr6-%,%,$@)

# ---------------------------------------------------------------------------
# Chip of the part
# ---------------------------------------------------------------------------

# The part's chip, by the chip flow's own rules around the part's routed
# core, with the part's netlist and the four modes. The die side comes from
# the part's size file, and the pad spacing and core place from the die and
# the core's abstract. The core is made first where its inputs changed.
SMR6_CHIP_BUILD ?= build/smr6_chip
SMR6_CHIP_MODES := func bist shift capture
SMR6_CHIP_SDC_capture ?= flow/sdc/smr6_chip_capture.sdc
SMR6_CHIP_VARS = $(SMR6_CORE_VARS) CHIP_DESIGN=smr6_chip CHIP_BUILD=$(SMR6_CHIP_BUILD) \
  CHIP_NETLIST=$(SMR6_SYNTH)/smr6_chip.v CHIP_MODES="$(SMR6_CHIP_MODES)" CHIP_SDC_capture=$(SMR6_CHIP_SDC_capture)

.PHONY: smr6-chip smr6-chip-floorplan smr6-chip-grid smr6-chip-place smr6-chip-route smr6-chip-odb smr6-chip-views smr6-chip-gds
smr6-chip smr6-chip-floorplan smr6-chip-grid smr6-chip-place smr6-chip-route smr6-chip-odb smr6-chip-views smr6-chip-gds: $(SMR6_SYNTH)/smr6_chip.v
	$(MAKE) --no-print-directory $(SMR6_CHIP_VARS) $(patsubst smr6-%,%,$@)

# The part's checks of every landing: its bench, coverage and mutants,
# equivalence of the placed core, the early sign-off of both levels on the
# placed core and the synthesized chip, and the floorplan targets
.PHONY: bench-smr6 bench-chip-smr6 bench-core-smr6 equiv-place-smr6 early-smr6 early-core-smr6 early-chip-smr6 core-check-smr6
bench-smr6: bench-chip-smr6 bench-core-smr6
bench-chip-smr6: $(SMR6_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr6_chip
bench-core-smr6: $(SMR6_SRC)/applied
	$(SIGNOFF) signoff/smr6_core.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr6_core

equiv-place-smr6: smr6-core-place
	$(EQUIV_RUN) smr6_core $(SMR6_SYNTH)/smr6_core.f $(SMR6_CORE_BUILD)/3_place.v $(SMR6_SYNTH)/smr6_core_stages $(EQ_BUILD)/smr6-place

early-smr6: early-core-smr6 early-chip-smr6
early-core-smr6: smr6-core-place $(SMR6_SRC)/applied
	$(SIGNOFF) signoff/smr6_core.toml --early $(SMR6_CORE_BUILD)/3_place.def --out $(SIGNOFF_BUILD)/early-smr6_core
early-chip-smr6: $(SMR6_SYNTH)/smr6_chip.v $(SMR6_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip.toml --early $(SMR6_SYNTH)/smr6_chip.v --out $(SIGNOFF_BUILD)/early-smr6_chip

core-check-smr6: smr6-core-place
	PART_SETTINGS=flow/smr6/core.tcl python3 scripts/check_floorplan.py --settings $(CORE_FLOW)/settings.tcl \
	  --floorplan $(SMR6_CORE_BUILD)/1_floorplan.def --placed $(SMR6_CORE_BUILD)/3_place.def --spares 'spare_*'

# four-state reset check of the part's sources
.PHONY: reset-x-smr6
reset-x-smr6: $(SMR6_SRC)/applied
	@$(MAKE) --no-print-directory RESET_X_DESIGN=designs/smr6_chip.json RESET_X_SRC=$(SMR6_SRC) OWN_BUILD=build/own-smr6-ci reset-x-check
