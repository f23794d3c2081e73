# Jamnagar-SMR build

# a bare make builds the hand-off views; the includes below bring targets of
# their own, so the goal is named here
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include flow/chip.mk
-include flow/eco1.mk
-include flow/eco1_chip.mk
-include flow/smr6.mk
-include flow/smr6_eco1.mk
-include flow/smr6_eco1_chip.mk
-include flow/smr_mend.mk
-include flow/smr6_mend.mk
-include flow/smr6f.mk
-include flow/smr6f_correlate.mk
-include scripts/checks.mk
-include scripts/bench_starts.mk
-include scripts/smr6_eco1_checks.mk
-include scripts/unit_regs_released.mk
-include scripts/smr6f_checks.mk
-include scripts/units.mk
-include scripts/index_floor.mk
-include scripts/bench_enable.mk
-include scripts/handoff.mk
-include scripts/reports.mk
-include formal/formal.mk

SHELL := /bin/bash
PYTHON ?= python3

SYNTH_BUILD ?= build/synth
EQ_BUILD ?= build/eq
SIGNOFF_BUILD ?= build/signoff
SIGNOFF = signoff run -j $(THREADS)

# One part alone where a command builds them all. It is set here, ahead of
# the hand-off rule, whose list of parts make expands as it reads the rule.
PART ?= all

CORE_FILES := $(shell $(PYTHON) scripts/design_files.py designs/smr_core.json)
CHIP_FILES := $(shell $(PYTHON) scripts/design_files.py design.json)

# results of the layout steps that CI checks
CORE_BUILD ?= build/smr_core
CORE_PLACED_DEF ?= $(CORE_BUILD)/3_place.def
CORE_PLACED_NETLIST ?= $(CORE_BUILD)/3_place.v

.PHONY: all synth synth-core synth-chip equiv equiv-synth equiv-place
.PHONY: bench bench-chip bench-core early early-core early-chip ci signoff handoff model size clean

all: handoff

# synthesis
synth: synth-core synth-chip
synth-core: $(SYNTH_BUILD)/smr_core.v
synth-chip: $(SYNTH_BUILD)/smr_chip.v

$(SYNTH_BUILD)/smr_core.f: designs/smr_core.json scripts/design_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SYNTH_BUILD)/smr_chip.f: design.json scripts/design_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@

$(SYNTH_BUILD)/smr_core.v: $(SYNTH_BUILD)/smr_core.f $(CORE_FILES) flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr_core, log in $(SYNTH_BUILD)/smr_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr_core $< flow/sdc/smr_core.sdc $(SYNTH_BUILD) > $(SYNTH_BUILD)/smr_core.log 2>&1 \
	  || { tail -n 30 $(SYNTH_BUILD)/smr_core.log; echo "synth: smr_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SYNTH_BUILD) smr_core

$(SYNTH_BUILD)/smr_chip.v: $(SYNTH_BUILD)/smr_chip.f $(CHIP_FILES) flow/sdc/smr_chip.sdc $(SYNTH_SCRIPT)
	@echo "synth: smr_chip, log in $(SYNTH_BUILD)/smr_chip.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr_chip $< flow/sdc/smr_chip.sdc $(SYNTH_BUILD) > $(SYNTH_BUILD)/smr_chip.log 2>&1 \
	  || { tail -n 30 $(SYNTH_BUILD)/smr_chip.log; echo "synth: smr_chip failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SYNTH_BUILD) smr_chip

# Rewrite the committed core and die sides from the last synthesis. This is
# run by hand, since the floorplan is sized once from the first synthesis.
size: $(SYNTH_BUILD)/smr_core.v
	$(PYTHON) scripts/floorplan_size.py $(SYNTH_BUILD) > flow/size.tcl

# equivalence of the synthesized and the placed core against the RTL
equiv: equiv-synth

equiv-synth: $(SYNTH_BUILD)/smr_core.v
	$(EQUIV_RUN) smr_core $(SYNTH_BUILD)/smr_core.f $(SYNTH_BUILD)/smr_core.v $(SYNTH_BUILD)/smr_core_stages $(EQ_BUILD)/synth

equiv-place: $(CORE_PLACED_NETLIST)
	$(EQUIV_RUN) smr_core $(SYNTH_BUILD)/smr_core.f $(CORE_PLACED_NETLIST) $(SYNTH_BUILD)/smr_core_stages $(EQ_BUILD)/place

# RTL benches through sign-off's own checks
bench: bench-chip bench-core

# The chip's coverage and mutants are drawn over the RTL of both levels, so
# the core's own run takes only the bench.
bench-chip:
	$(SIGNOFF) signoff/smr_chip.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr_chip

bench-core:
	$(SIGNOFF) signoff/smr_core.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr_core

# the same on the patched sources of release 1.1, which CI runs
.PHONY: bench-eco1 bench-chip-eco1 bench-core-eco1
bench-eco1: bench-chip-eco1 bench-core-eco1
bench-chip-eco1: $(ECO1_SRC)/applied
	$(SIGNOFF) signoff/smr_chip_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/bench-smr_chip-eco1
bench-core-eco1: $(ECO1_SRC)/applied
	$(SIGNOFF) signoff/smr_core_eco1.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/bench-smr_core-eco1

# Constraints before routing: the placed core, and the synthesized chip.
# They are judged by the configurations of release 1.1, whose modes the
# limits name; release 1.1 keeps release 1.0's placement.
early: early-core early-chip

early-core: $(CORE_PLACED_DEF) $(ECO1_SRC)/applied
	$(SIGNOFF) signoff/smr_core_eco1.toml --early $(CORE_PLACED_DEF) --out $(SIGNOFF_BUILD)/early-smr_core

early-chip: $(SYNTH_BUILD)/smr_chip.v $(ECO1_SRC)/applied
	$(SIGNOFF) signoff/smr_chip_eco1.toml --early $(SYNTH_BUILD)/smr_chip.v --out $(SIGNOFF_BUILD)/early-smr_chip

# four-state reset check, and its bad input
.PHONY: reset-x reset-x-bad
reset-x:
	SIM="$(SIM)" scripts/reset_x_check.sh
reset-x-bad:
	SIM="$(SIM)" scripts/reset_x_check.sh --bad

# The checks of every landing, each counted, on the three current parts.
# The fast grade takes its bench with coverage and mutants, its bench
# checks, synthesis, placement, equivalence of the placed core, the early
# sign-off of both levels and the floorplan targets. The four-channel and
# six-channel parts take the twelve bench runs on the core's configuration,
# the random starts, the reset check, their engine unit benches, synthesis,
# placement, the early sign-off of both levels and the floorplan targets.
# Coverage and mutants take about 11 min a part, so to keep CI near half an
# hour these two parts leave them, and the equivalence of the placed core
# (make equiv-place-smr-mend, equiv-place-smr6-mend), to `make signoff`. The
# older releases keep their own targets and run in none of these. The chip
# bench's enable run, with its bad inputs, runs on all three parts.
CI_STEPS = tools-versions formal \
  bench-chip-smr6f bench-core-smr6f bench-starts-smr6f reset-x-smr6f unit-regs-smr6f unit-engines-smr6f index-floor-smr6f index-timer-smr6f corr-soon \
  smr6f-synth smr6f-core-place equiv-place-smr6f early-core-smr6f early-chip-smr6f core-check-smr6f \
  bench-core-smr-mend bench-starts-smr-mend reset-x-smr-mend unit-engines-smr-mend index-floor-smr-mend \
  smr-mend-synth smr-mend-core-place early-core-smr-mend early-chip-smr-mend core-check-smr-mend \
  bench-core-smr6-mend bench-starts-smr6-mend reset-x-smr6-mend unit-engines-smr6-mend index-floor-smr6-mend index-floor-bad \
  smr6-mend-synth smr6-mend-core-place early-core-smr6-mend early-chip-smr6-mend core-check-smr6-mend \
  bench-enable bench-enable-bad
ci:
	@$(PYTHON) scripts/run_steps.py $(MAKE) $(CI_STEPS)

# Hand-off views of both levels of each current part: GDS, abstract,
# Liberty, netlist, parasitics and the constraints of each mode, with the
# pad list and a manifest. The four-channel part of release 1.6, the
# six-channel part of release 1.7 and the fast grade of release 1.8 each
# stand in a folder of their own, since the first two keep the cell names
# of releases 1.0 to 1.3. PART=smr, smr6 or smr6-eco1 writes an older
# release's views at commit 806e65f (see the signoff target).
HANDOFF ?= build/handoff
ECO1_HANDOFF_VARS = CORE_BUILD=$(ECO1_CORE_BUILD) CHIP_BUILD=$(ECO1_CHIP_BUILD) \
  CORE_MODES="func bist shift capture" CHIP_MODES="$(ECO1_CHIP_MODES)"
SMR6_HANDOFF_VARS = CORE_DESIGN=smr6_core CHIP_DESIGN=smr6_chip CORE_BUILD=$(SMR6_CORE_BUILD) CHIP_BUILD=$(SMR6_CHIP_BUILD) \
  CORE_MODES="$(SMR6_CORE_MODES)" CORE_SDC_capture=$(SMR6_CORE_SDC_capture) CHIP_MODES="$(SMR6_CHIP_MODES)" $(SMR6_PAD_VARS)
SMR6E_HANDOFF_VARS = CORE_DESIGN=smr6_core CHIP_DESIGN=smr6_chip CORE_BUILD=$(SMR6E_CORE_BUILD) CHIP_BUILD=$(SMR6E_CHIP_BUILD) \
  CORE_MODES="$(SMR6_CORE_MODES)" CORE_SDC_capture=$(SMR6_CORE_SDC_capture) CHIP_MODES="$(SMR6E_CHIP_MODES)" \
  HANDOFF=$(HANDOFF)/smr6_eco1 PAD_OUT=$(SMR6E_CHIP_BUILD)/pad_list_smr6.rst \
  PAD_TITLE="Jamnagar-SMR six-channel pad list" PAD_TARGET=handoff-smr6-eco1
HANDOFF_PARTS_smr = handoff-eco1
HANDOFF_PARTS_smr6 = handoff-smr6
HANDOFF_PARTS_smr6-eco1 = handoff-smr6-eco1
HANDOFF_PARTS_smr6f = handoff-smr6f
HANDOFF_PARTS_smr-mend = handoff-smr-mend
HANDOFF_PARTS_smr6-mend = handoff-smr6-mend
HANDOFF_PARTS = $(if $(filter all,$(PART)),$(HANDOFF_PARTS_smr-mend) $(HANDOFF_PARTS_smr6-mend) $(HANDOFF_PARTS_smr6f),$(HANDOFF_PARTS_$(PART)))
.PHONY: handoff-eco1 handoff-smr6 handoff-smr6-eco1 handoff-smr6-eco1-copy handoff-smr6f handoff-smr-mend handoff-smr6-mend
handoff: $(HANDOFF_PARTS)
	@$(MAKE) --no-print-directory handoff-manifest
handoff-eco1: synth core-gds core-views chip eco1-core eco1-chip
	@$(MAKE) --no-print-directory $(ECO1_HANDOFF_VARS) handoff-copy
handoff-smr6: smr6-synth smr6-core smr6-chip
	@$(MAKE) --no-print-directory $(SMR6_HANDOFF_VARS) handoff-copy
handoff-smr6-eco1: smr6-synth smr6-core smr6-chip smr6-eco1-core smr6-eco1-chip
	@$(MAKE) --no-print-directory handoff-smr6-eco1-copy

# the fast grade, under its own cell names
SMR6F_HANDOFF_VARS = CORE_DESIGN=smr6f_core CHIP_DESIGN=smr6f_chip CORE_BUILD=$(SMR6F_CORE_BUILD) CHIP_BUILD=$(SMR6F_CHIP_BUILD) \
  CORE_MODES="$(SMR6F_CORE_MODES)" CORE_SDC_func=$(SMR6F_CORE_SDC_func) CORE_SDC_bist=$(SMR6F_CORE_SDC_bist) \
  CORE_SDC_capture=$(SMR6F_CORE_SDC_capture) CHIP_MODES="$(SMR6F_CHIP_MODES)" \
  HANDOFF=$(HANDOFF)/smr6f PAD_OUT=$(SMR6F_CHIP_BUILD)/pad_list_smr6f.rst \
  PAD_TITLE="Jamnagar-SMR fast grade pad list" PAD_TARGET=handoff-smr6f
handoff-smr6f: smr6f-synth smr6f-core smr6f-chip
	@$(MAKE) --no-print-directory $(SMR6F_HANDOFF_VARS) handoff-copy

# the mended four-channel and six-channel parts, each pad list beside its chip
SMR_MEND_HANDOFF_VARS = CORE_DESIGN=smr_core CHIP_DESIGN=smr_chip CORE_BUILD=$(SMR_MEND_CORE_BUILD) CHIP_BUILD=$(SMR_MEND_CHIP_BUILD) \
  CORE_MODES="$(SMR_MEND_CORE_MODES)" CORE_SDC_capture=$(SMR_MEND_CORE_SDC_capture) CHIP_MODES="$(SMR_MEND_CHIP_MODES)" \
  HANDOFF=$(HANDOFF)/smr_mend PAD_OUT=$(SMR_MEND_CHIP_BUILD)/pad_list.rst \
  PAD_TITLE="Jamnagar-SMR pad list" PAD_TARGET=handoff-smr-mend
handoff-smr-mend: smr-mend-synth smr-mend-core smr-mend-chip
	@$(MAKE) --no-print-directory $(SMR_MEND_HANDOFF_VARS) handoff-copy
SMR6_MEND_HANDOFF_VARS = CORE_DESIGN=smr6_core CHIP_DESIGN=smr6_chip CORE_BUILD=$(SMR6_MEND_CORE_BUILD) CHIP_BUILD=$(SMR6_MEND_CHIP_BUILD) \
  CORE_MODES="$(SMR6_MEND_CORE_MODES)" CORE_SDC_capture=$(SMR6_CORE_SDC_capture) CHIP_MODES="$(SMR6_MEND_CHIP_MODES)" \
  HANDOFF=$(HANDOFF)/smr6_mend PAD_OUT=$(SMR6_MEND_CHIP_BUILD)/pad_list_smr6.rst \
  PAD_TITLE="Jamnagar-SMR six-channel pad list" PAD_TARGET=handoff-smr6-mend
handoff-smr6-mend: smr6-mend-synth smr6-mend-core smr6-mend-chip
	@$(MAKE) --no-print-directory $(SMR6_MEND_HANDOFF_VARS) handoff-copy

# The views of release 1.3 as its build folders hold them, with the core's
# abstract held to that of release 1.2
handoff-smr6-eco1-copy: smr6-eco1-lef-check
	@$(MAKE) --no-print-directory $(SMR6E_HANDOFF_VARS) handoff-copy

# Copy one part's views that the builds hold now, without rebuilding any of
# them. The part's folders are emptied first, so that they hold no view of
# an older run.
.PHONY: handoff-copy handoff-manifest
handoff-copy: pad-list
	rm -rf $(HANDOFF)/$(CORE_DESIGN) $(HANDOFF)/$(CHIP_DESIGN) $(HANDOFF)/MANIFEST.tsv
	@mkdir -p $(HANDOFF)/$(CORE_DESIGN) $(HANDOFF)/$(CHIP_DESIGN)
	cp $(CORE_BUILD)/$(CORE_DESIGN).gds $(CORE_BUILD)/views/$(CORE_DESIGN).lef \
	  $(foreach name,$(CORE_VIEW_CORNERS),$(CORE_BUILD)/views/$(CORE_DESIGN)_$(name).lib) \
	  $(CORE_BUILD)/5_2_eco.v $(CORE_BUILD)/5_2_eco.spef $(HANDOFF)/$(CORE_DESIGN)/
	cp $(CHIP_BUILD)/$(CHIP_DESIGN).gds $(CHIP_BUILD)/views/$(CHIP_DESIGN).v $(CHIP_BUILD)/views/$(CHIP_DESIGN).spef \
	  $(foreach mode,$(CHIP_MODES),$(CHIP_BUILD)/views/$(CHIP_DESIGN)_$(mode).sdc) $(PAD_OUT) $(HANDOFF)/$(CHIP_DESIGN)/

# A core SDC that sources another by its path in the checkout gets that
# file's text in place of the line, so that each hand-off SDC stands alone.
	for sdc in $(foreach mode,$(CORE_MODES),$(CORE_SDC_$(mode))); do \
	  awk '$$1 == "source" && NF == 2 { \
	         file = $$2; while ((status = (getline line < file)) > 0) print line; close(file); \
	         if (status < 0) { print "handoff: FAIL cannot read " file ", sourced by " FILENAME > "/dev/stderr"; exit 1 }; \
	         print "handoff: " FILENAME " takes the text of " file > "/dev/stderr"; next } \
	       { print }' $$sdc > $(HANDOFF)/$(CORE_DESIGN)/`basename $$sdc` || exit 1; \
	done
	@if grep -Hn '^[[:space:]]*source[[:space:]]' $(HANDOFF)/$(CORE_DESIGN)/*.sdc $(HANDOFF)/$(CHIP_DESIGN)/*.sdc; then \
	  echo "handoff: FAIL a hand-off SDC still sources another file"; exit 1; fi

# list every file with its size, SHA-256 and the commit of the checkout
handoff-manifest:
	@set -e; commit=`git describe --always --dirty`; cd $(HANDOFF); \
	  printf 'file\tbytes\tsha256\tcommit\n' > MANIFEST.tsv.new; \
	  for file in `find . -mindepth 2 -type f | sed 's|^\./||' | sort`; do \
	    sum=`sha256sum < $$file`; \
	    printf '%s\t%s\t%s\t%s\n' $$file `stat -c %s $$file` $${sum%% *} $$commit >> MANIFEST.tsv.new; \
	  done; \
	  mv MANIFEST.tsv.new MANIFEST.tsv; \
	  echo "handoff: `tail -n +2 MANIFEST.tsv | wc -l` files in $(HANDOFF), listed in MANIFEST.tsv at $$commit"

# Rebuild both levels of the three current parts to GDS, run the sign-off
# command on their six configurations, each core before its chip, and the
# own checks on their layouts, and compare the rebuilt DEFs with the
# release list. Every step runs even after a failure, and the totals come
# last. RELEASE=1 holds every run to the release bars, under which nothing
# may be open. PART takes one part alone: smr-mend (release 1.6), smr6-mend
# (release 1.7) or smr6f (release 1.8). The older releases' flows and
# change scripts stay in the tree under PART=smr (releases 1.0 and 1.1), smr6
# (release 1.2) and smr6-eco1 (release 1.2 rebuilt, then release 1.3), but
# rebuild their layouts to the release list's digests only at commit 806e65f,
# since the floorplan settings of the current parts changed after it.
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_STEPS_smr = synth core-gds core-views chip eco1-core eco1-chip \
  signoff-core signoff-chip signoff-core-eco1 signoff-chip-eco1 own-checks-eco1
SIGNOFF_STEPS_smr6 = smr6-synth smr6-core smr6-chip signoff-smr6-core signoff-smr6-chip own-checks-smr6
SIGNOFF_STEPS_smr6-eco1 = smr6-synth smr6-core smr6-chip smr6-eco1-synth smr6-eco1-diff smr6-eco1-core smr6-eco1-core-timing smr6-eco1-chip \
  signoff-smr6-core-eco1 signoff-smr6-chip-eco1 own-checks-smr6-eco1 layout-digests-smr6
SIGNOFF_STEPS_smr6f = smr6f-synth smr6f-core smr6f-chip signoff-smr6f-core signoff-smr6f-chip own-checks-smr6f layout-digests-smr6f
SIGNOFF_STEPS_smr-mend = smr-mend-synth smr-mend-core smr-mend-chip signoff-smr-mend-core signoff-smr-mend-chip \
  own-checks-smr-mend layout-digests-smr-mend
SIGNOFF_STEPS_smr6-mend = smr6-mend-synth smr6-mend-core smr6-mend-chip signoff-smr6-mend-core signoff-smr6-mend-chip \
  own-checks-smr6-mend layout-digests-smr6-mend
SIGNOFF_STEPS_all = $(filter-out layout-digests-%,$(SIGNOFF_STEPS_smr-mend) $(SIGNOFF_STEPS_smr6-mend) $(SIGNOFF_STEPS_smr6f)) \
  layout-digests
SIGNOFF_STEPS = $(SIGNOFF_STEPS_$(PART))
.PHONY: signoff-core signoff-chip signoff-core-eco1 signoff-chip-eco1 signoff-smr6-core signoff-smr6-chip
.PHONY: signoff-smr6-core-eco1 signoff-smr6-chip-eco1
signoff:
	@$(PYTHON) scripts/run_steps.py --label=signoff $(MAKE) $(SIGNOFF_STEPS)
signoff-smr6-core:
	$(SIGNOFF) signoff/smr6_core.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_core
signoff-smr6-chip:
	$(SIGNOFF) signoff/smr6_chip.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_chip
signoff-core:
	$(SIGNOFF) signoff/smr_core.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_core
signoff-chip:
	$(SIGNOFF) signoff/smr_chip.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_chip
signoff-core-eco1:
	$(SIGNOFF) signoff/smr_core_eco1.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_core-eco1
signoff-chip-eco1:
	$(SIGNOFF) signoff/smr_chip_eco1.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr_chip-eco1
signoff-smr6-core-eco1: $(SMR6E_SRC)/applied
	$(SIGNOFF) signoff/smr6_core_eco1.toml $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_core-eco1
signoff-smr6-chip-eco1: $(SMR6E_SRC)/applied
	$(SIGNOFF) signoff/smr6_chip_eco1.toml -D core=$(SMR6E_CORE_BUILD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_BUILD)/smr6_chip-eco1

# The own checks on the layouts of release 1.1. The floorplan and placement
# that the utilization check reads are release 1.0's, which the change keeps;
# the flat simulation takes the patched bench.
ECO1_OWN_VARS = CORE_BUILD=$(ECO1_CORE_BUILD) CHIP_BUILD=$(ECO1_CHIP_BUILD) \
  SIGNOFF_CORE=$(SIGNOFF_BUILD)/smr_core-eco1 SIGNOFF_CHIP=$(SIGNOFF_BUILD)/smr_chip-eco1 \
  OWN_BUILD=build/own-eco1 UTILIZATION_START=$(CORE_BUILD) \
  FLAT_SIM_DESIGN=designs/smr_chip_eco1.json FLAT_SIM_CELLS=$(ECO1_SRC)/tb/cells
.PHONY: own-checks-eco1 own-checks-eco1-bad
own-checks-eco1: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO1_OWN_VARS) own-checks
own-checks-eco1-bad: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO1_OWN_VARS) OWN_BUILD=build/own-eco1-bad own-checks-bad

# The own checks on the layouts of release 1.3, with the six-channel part's
# names, settings, size, spares, constraints and pad list. The chains are
# held to release 1.2's stitch report, since the change leaves them as they
# are, and the placement that the utilization check reads is 1.2's. The two
# spare flip-flops that the change takes keep their names, so the chain
# checks still count them as spares. The flat simulation and the four-state
# reset check take the patched sources, and the pad list is written to the
# checks' own folder.
SMR6E_OWN_BUILD ?= build/own-smr6-eco1
SMR6E_SIGNOFF_CORE ?= $(SIGNOFF_BUILD)/smr6_core-eco1
SMR6E_SIGNOFF_CHIP ?= $(SIGNOFF_BUILD)/smr6_chip-eco1
SMR6E_OWN_VARS = CORE_BUILD=$(SMR6E_CORE_BUILD) CHIP_BUILD=$(SMR6E_CHIP_BUILD) \
  SIGNOFF_CORE=$(SMR6E_SIGNOFF_CORE) SIGNOFF_CHIP=$(SMR6E_SIGNOFF_CHIP) SCAN_CHAINS=$(SMR6_CORE_BUILD)/scan_chains.tsv \
  CHECK_CORE_TOP=smr6_core CHECK_CHIP_TOP=smr6_chip CHECK_PART_SETTINGS=flow/smr6/core.tcl CHECK_SIZE=flow/smr6/size.tcl \
  CHECK_SPARES='spare_*' UTILIZATION_START=$(SMR6_CORE_BUILD) \
  FLAT_SDC_capture="flow/sdc/smr6_chip_capture.sdc flow/sdc/smr_chip_shift_flat.sdc" FLAT_CORE_SDC_capture=flow/sdc/smr6_core_capture.sdc \
  FLAT_SIM_DESIGN=designs/smr6_chip_eco1.json FLAT_SIM_CELLS=$(SMR6E_SRC)/tb/cells FLAT_SIM_TESTS="mbist index registers drops" \
  RESET_X_DESIGN=designs/smr6_chip_eco1.json RESET_X_SRC=$(SMR6E_SRC) \
  PAD_TITLE="Jamnagar-SMR six-channel pad list" PAD_TARGET=own-checks-smr6-eco1 \
  OWN_CHECKS="$(OWN_CHECKS) reset-x-check"
.PHONY: own-checks-smr6-eco1 own-checks-smr6-eco1-bad
own-checks-smr6-eco1: $(SMR6E_SRC)/applied
	@mkdir -p $(SMR6E_OWN_BUILD)/padlist
	@$(MAKE) --no-print-directory $(SMR6E_OWN_VARS) OWN_BUILD=$(SMR6E_OWN_BUILD) PAD_BUILD=$(SMR6E_OWN_BUILD)/padlist \
	  PAD_OUT=$(SMR6E_OWN_BUILD)/padlist/pad_list_smr6.rst own-checks
own-checks-smr6-eco1-bad: $(SMR6E_SRC)/applied
	@$(MAKE) --no-print-directory $(SMR6E_OWN_VARS) OWN_BUILD=$(SMR6E_OWN_BUILD)-bad PAD_BUILD=$(SMR6E_OWN_BUILD)-bad/padlist \
	  PAD_OUT=$(SMR6E_OWN_BUILD)-bad/padlist/pad_list_smr6.rst own-checks-bad

# The DEFs of the three current parts against the digests of the release
# list, each part's alone, and those of every release. A part's folders are
# told apart by the beginning of their names, so the six-channel release
# 1.2 (smr6) also takes the DEFs of release 1.7 that the list names.
.PHONY: layout-digests layout-digests-all layout-digests-smr6 layout-digests-smr6f layout-digests-smr-mend layout-digests-smr6-mend
layout-digests:
	@failed=; for part in smr_mend smr6_mend smr6f; do \
	  $(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build --only $$part || failed="$$failed $$part"; done; \
	  if [ -n "$$failed" ]; then echo "layout-digests: FAIL in$$failed"; exit 1; fi; echo "layout-digests: PASS on the three current parts"
layout-digests-all:
	$(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build
layout-digests-smr-mend:
	$(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build --only smr_mend
layout-digests-smr6-mend:
	$(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build --only smr6_mend
layout-digests-smr6:
	$(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build --only smr6
layout-digests-smr6f:
	$(PYTHON) scripts/layout_digests.py --release-list doc/releases.rst --build build --only smr6f

# Write the test vectors again from the reference model, in place, and fail
# if any committed vector changed.
model:
	$(PYTHON) model/make_corr_vectors.py
	$(PYTHON) model/make_loop_vectors.py
	$(PYTHON) model/make_loop_vectors.py --channels 6 --out tests/cases/smr6
	$(PYTHON) model/make_index_vectors.py
	git diff --stat --exit-code -- tests/cases

clean:
	rm -rf $(SYNTH_BUILD) $(EQ_BUILD) $(SIGNOFF_BUILD) $(CORE_BUILD) $(CHIP_BUILD) $(HANDOFF) $(OWN_BUILD)
