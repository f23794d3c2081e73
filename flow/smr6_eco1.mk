# Release 1.3: metal-only change on the six-channel part

SMR6E_BUILD ?= build/smr6_eco1
SMR6E_SRC   := $(SMR6E_BUILD)/src
SMR6E_PATCHES := $(sort $(wildcard smr6_eco1/*.patch))
SMR6E_SYNTH := $(SMR6E_BUILD)/synth

.PHONY: smr6-eco1-sources smr6-eco1-synth

# Copy the frozen sources and apply the patches of releases 1.1 and 1.2
# and then those of the change, in name order. The copy is made again only
# when a source or patch changes by content.
smr6-eco1-sources: $(SMR6E_SRC)/applied
$(SMR6E_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh tb/unit/*.sv $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES) /dev/null; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6-eco1: sources or patches changed"; fi
$(SMR6E_SRC)/applied: $(SMR6E_BUILD)/sources.signature
	rm -rf $(SMR6E_SRC)
	@mkdir -p $(SMR6E_SRC)
	cp -r rtl tb $(SMR6E_SRC)/
	@for patch in $(ECO1_PATCHES) $(SMR6_PATCHES) $(SMR6E_PATCHES); do \
	  echo "smr6-eco1: applying $$patch"; \
	  patch -p1 -s -d $(SMR6E_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# the RTL's own signature, so that a bench patch leaves synthesis alone
$(SMR6E_SRC)/rtl.signature: $(SMR6E_SRC)/applied
	@md5sum $(SMR6E_SRC)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "smr6-eco1: RTL changed"; fi

# Synthesis of the patched core. Its netlist is the reference that the
# changed layout is proved against, and the logic difference to release
# 1.2 is listed from it.
smr6-eco1-synth: $(SMR6E_SYNTH)/smr6_core.v
$(SMR6E_SYNTH)/smr6_core.f: designs/smr6_core_eco1.json scripts/design_files.py $(SMR6E_SRC)/rtl.signature
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@
$(SMR6E_SYNTH)/smr6_core.v: $(SMR6E_SYNTH)/smr6_core.f flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: patched smr6_core, log in $(SMR6E_SYNTH)/smr6_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr6_core $< flow/sdc/smr_core.sdc $(SMR6E_SYNTH) > $(SMR6E_SYNTH)/smr6_core.log 2>&1 \
	  || { tail -n 30 $(SMR6E_SYNTH)/smr6_core.log; echo "synth: patched smr6_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(SMR6E_SYNTH) smr6_core

# The change's layout: the routed core of release 1.2 with its spare cells
# rewired, in a build folder of its own with the file names of 1.2
SMR6E_CORE_BUILD ?= build/smr6_core_eco1
SMR6E_START := $(SMR6_CORE_BUILD)

# the change must never write into the core of release 1.2
ifeq ($(or $(realpath $(SMR6E_CORE_BUILD)),$(abspath $(SMR6E_CORE_BUILD))),$(or $(realpath $(SMR6E_START)),$(abspath $(SMR6E_START))))
$(error SMR6E_CORE_BUILD names the core of release 1.2, which the change starts from)
endif
SMR6E_FLOW := flow/smr6_eco1
SMR6E_SETTINGS = $(SMR6E_FLOW)/settings.tcl $(CORE_FLOW)/settings.tcl flow/smr6/core.tcl
SMR6E_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SMR6E_SDC = $(foreach mode,$(SMR6_CORE_MODES),$(if $(SMR6_CORE_SDC_$(mode)),$(SMR6_CORE_SDC_$(mode)),$(CORE_SDC_$(mode))))
SMR6E_ENV = SMR6E_START=$(SMR6E_START) SMR6E_CORE_BUILD=$(SMR6E_CORE_BUILD) THREADS=$(THREADS) CORE_DESIGN=smr6_core \
  CORE_MODES="$(SMR6_CORE_MODES)" CORE_SDC="$(SMR6E_SDC)"

.PHONY: smr6-eco1-core smr6-eco1-core-map smr6-eco1-core-edit smr6-eco1-core-route smr6-eco1-core-gds smr6-eco1-core-views
smr6-eco1-core: smr6-eco1-core-route smr6-eco1-core-gds smr6-eco1-core-views

# map the change onto the spares of u_regs and u_spi_slave
smr6-eco1-core-map: $(SMR6E_CORE_BUILD)/edit.tcl
$(SMR6E_CORE_BUILD)/map.signature: layout-signatures $(SMR6E_START)/5_2_eco.odb
	$(call signature,$(SMR6E_START)/5_2_eco.def $(SMR6E_START)/5_2_eco.v scripts/spare_change.py scripts/eco_cones.py,change,$(SMR6E_FLOW)/settings.tcl)
$(SMR6E_CORE_BUILD)/edit.tcl: $(SMR6E_CORE_BUILD)/map.signature
	@echo "smr6-eco1: mapping the change onto the spares, log in $(SMR6E_CORE_BUILD)/map.log"
	@$(PYTHON) scripts/spare_change.py $(SMR6E_START)/5_2_eco.v $(SMR6E_START)/5_2_eco.def -o $@ \
	  --table $(SMR6E_CORE_BUILD)/spares.tsv > $(SMR6E_CORE_BUILD)/map.log 2>&1 || { tail -n 20 $(SMR6E_CORE_BUILD)/map.log; exit 1; }
	@grep -E 'took|take the change|equal to|cluster' $(SMR6E_CORE_BUILD)/map.log

# rewire the spares on the routed database and list the changed nets
smr6-eco1-core-edit: $(SMR6E_CORE_BUILD)/5_1_edit.def
$(SMR6E_CORE_BUILD)/5_1_edit.def: $(SMR6E_CORE_BUILD)/edit.tcl $(SMR6E_FLOW)/change.tcl
	$(call layout_run,$(SMR6E_FLOW)/change.tcl,$(SMR6E_CORE_BUILD)/5_1_edit.log,$(SMR6E_ENV))
	@grep -E '^(edit|change):' $(SMR6E_CORE_BUILD)/5_1_edit.log

# Route the changed nets alone, with every other net held as special wiring,
# splice their wires into the edited core, and check and time the result.
smr6-eco1-core-route: $(SMR6E_CORE_BUILD)/5_2_eco.odb $(SMR6E_CORE_BUILD)/scan_chains.tsv
$(SMR6E_CORE_BUILD)/5_1_routed.def: $(SMR6E_CORE_BUILD)/5_1_edit.def $(SMR6E_FLOW)/route.tcl scripts/def_hold.py
	$(PYTHON) scripts/def_hold.py hold $(SMR6E_START)/5_2_eco.def $(SMR6E_CORE_BUILD)/changed_nets.tsv --lef $(SMR6E_TECH_LEF) \
	  -o $(SMR6E_CORE_BUILD)/5_1_hold.def
	$(PYTHON) scripts/def_hold.py guides $(SMR6E_START)/5_2_eco.def $(SMR6E_CORE_BUILD)/changed_nets.tsv --lef $(SMR6E_TECH_LEF) \
	  -o $(SMR6E_CORE_BUILD)/5_1_guides.tcl
	$(call layout_run,$(SMR6E_FLOW)/route.tcl,$(SMR6E_CORE_BUILD)/5_1_route.log,$(SMR6E_ENV))
	@grep -E '^route:' $(SMR6E_CORE_BUILD)/5_1_route.log
$(SMR6E_CORE_BUILD)/5_2_eco.odb: $(SMR6E_CORE_BUILD)/5_1_routed.def $(SMR6E_FLOW)/check.tcl scripts/def_changes.py
	$(PYTHON) scripts/def_hold.py splice $(SMR6E_CORE_BUILD)/5_1_edit.def $(SMR6E_CORE_BUILD)/5_1_routed.def \
	  $(SMR6E_CORE_BUILD)/changed_nets.tsv -o $(SMR6E_CORE_BUILD)/5_2_eco.def
	$(call layout_run,$(SMR6E_FLOW)/check.tcl,$(SMR6E_CORE_BUILD)/5_2_eco.log,$(SMR6E_ENV))
	@grep -E '^check:' $(SMR6E_CORE_BUILD)/5_2_eco.log
	$(PYTHON) scripts/def_changes.py $(SMR6E_START)/5_2_eco.def $(SMR6E_CORE_BUILD)/5_2_eco.def --lef $(SMR6E_TECH_LEF) \
	  --nets $(SMR6E_CORE_BUILD)/rerouted_nets.tsv --held $(SMR6E_HELD_LAYERS) > $(SMR6E_CORE_BUILD)/changes.log \
	  || { tail -n 20 $(SMR6E_CORE_BUILD)/changes.log; rm -f $@; exit 1; }
	@grep -vE '^def_changes:   (nets|specialnets) ' $(SMR6E_CORE_BUILD)/changes.log
$(SMR6E_CORE_BUILD)/scan_chains.tsv: $(SMR6E_START)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# the grid layers, which the change must leave as they are
SMR6E_HELD_LAYERS = TopMetal1,TopMetal2,TopVia1,TopVia2

# GDS with the fill of release 1.2, less the boxes beside the new wires
smr6-eco1-core-gds: $(SMR6E_CORE_BUILD)/smr6_core.gds
$(SMR6E_CORE_BUILD)/smr6_core.gds: $(SMR6E_CORE_BUILD)/5_2_eco.odb $(SMR6E_START)/smr6_core.gds $(SMR6E_FLOW)/finish.tcl $(SMR6E_FLOW)/refill.py
	$(call layout_run,$(SMR6E_FLOW)/finish.tcl,$(SMR6E_CORE_BUILD)/6_finish.log,$(SMR6E_ENV))
	@grep -E '^(finish|merge|refill):' $(SMR6E_CORE_BUILD)/6_finish.log || true

# abstract and timing views by the core's views script, each corner alone
smr6-eco1-core-views: $(SMR6E_CORE_BUILD)/views/smr6_core.lef $(foreach name,$(CORE_VIEW_CORNERS),$(SMR6E_CORE_BUILD)/views/smr6_core_$(name).lib)
$(SMR6E_CORE_BUILD)/views/smr6_core_%.lib: $(SMR6E_CORE_BUILD)/5_2_eco.odb $(CORE_FLOW)/views.tcl flow/sdc/smr6_core_views.sdc
	$(call layout_run,$(CORE_FLOW)/views.tcl,$(SMR6E_CORE_BUILD)/views/$*.log,$(SMR6E_ENV) CORE_BUILD=$(SMR6E_CORE_BUILD) \
	  PART_SETTINGS=flow/smr6/core.tcl CORE_VIEW_CORNER=$* CORE_VIEWS_SDC=flow/sdc/smr6_core_views.sdc)
	@grep -E '^views:' $(SMR6E_CORE_BUILD)/views/$*.log || true
$(SMR6E_CORE_BUILD)/views/smr6_core.lef: $(SMR6E_CORE_BUILD)/views/smr6_core_slow.lib

# picture of the changed region, with the spares used and left
.PHONY: smr6-eco1-core-picture
smr6-eco1-core-picture: $(SMR6E_CORE_BUILD)/5_2_eco.odb
	$(PYTHON_EXE) scripts/change_picture.py --before $(SMR6E_START)/5_2_eco.def \
	  --after $(SMR6E_CORE_BUILD)/5_2_eco.def --nets $(SMR6E_CORE_BUILD)/rerouted_nets.tsv \
	  --spares $(SMR6E_CORE_BUILD)/spares.tsv --tech-lef $(SMR6E_TECH_LEF) \
	  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --layer-colours $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  --title "smr6_core, release 1.3 metal-only change" --detail 1180 785 1290 855 \
	  --out doc/images/smr6_core_eco1_change.png

# The logic that differs between the syntheses of 1.2 and of the patched
# RTL, register by register, with the cells of each changed cone. The
# listed cones are what a change in base layers would have added.
.PHONY: smr6-eco1-diff
smr6-eco1-diff: $(SMR6E_BUILD)/diff/cones.log
$(SMR6E_BUILD)/diff/cones.log: $(SMR6_SYNTH)/smr6_core.v $(SMR6E_SYNTH)/smr6_core.v $(SMR6E_START)/5_2_eco.v scripts/eco_cones.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco_cones.py $(wordlist 1,3,$^) -o $(@D)/cones_edit.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -vE '^eco_cones:   removed ' $@ | grep -E 'new register|changes function|summary|  [a-z]'

# Time the changed core on the sign-off's own parasitics, each corner in a
# session of its own, and set the slack beside the own extraction's.
SMR6E_RC_OUT = $(SIGNOFF_BUILD)/smr6_core-eco1-rc
.PHONY: smr6-eco1-core-timing
smr6-eco1-core-timing: $(SMR6E_CORE_BUILD)/5_2_eco.odb $(SMR6E_CORE_BUILD)/smr6_core.gds
	$(SIGNOFF) signoff/smr6_core_eco1.toml --only parasitics --out $(SMR6E_RC_OUT)
	$(call layout_run,$(SMR6E_FLOW)/timing.tcl,$(SMR6E_CORE_BUILD)/timing_slow.log,$(SMR6E_ENV) SMR6E_CORNER=slow SMR6E_SPEF=$(SMR6E_RC_OUT)/parasitics/slow_1p08V_125C.spef)
	$(call layout_run,$(SMR6E_FLOW)/timing.tcl,$(SMR6E_CORE_BUILD)/timing_fast.log,$(SMR6E_ENV) SMR6E_CORNER=fast SMR6E_SPEF=$(SMR6E_RC_OUT)/parasitics/fast_1p32V_m40C.spef)
	@grep -hE '^timing:' $(SMR6E_CORE_BUILD)/timing_slow.log $(SMR6E_CORE_BUILD)/timing_fast.log
	@grep -hE '^check: own extraction' $(SMR6E_CORE_BUILD)/5_2_eco.log
