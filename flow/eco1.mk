# Release 1.1 engineering change on the routed core of release 1.0

ECO1_BUILD ?= build/eco1
ECO1_SRC   := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources

# Copy the sources of release 1.0 and apply the change's patches in name
# order. The copy is made again only when a source or patch changes by
# content, so that later stages keep their signatures.
eco1-sources: $(ECO1_SRC)/applied
$(ECO1_BUILD)/sources.signature: layout-signatures
	@mkdir -p $(@D)
	@{ md5sum rtl/*.sv tb/*.sv tb/*.svh $(ECO1_PATCHES) /dev/null; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco1: sources or patches changed"; fi
$(ECO1_SRC)/applied: $(ECO1_BUILD)/sources.signature
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# synthesis of the patched core, which the change's cones come from and
# which equivalence proves the changed layout against
ECO1_SYNTH := $(ECO1_BUILD)/synth
.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/smr_core.v
$(ECO1_SYNTH)/smr_core.f: designs/smr_core_eco1.json scripts/design_files.py $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $< > $@
$(ECO1_SYNTH)/smr_core.v: $(ECO1_SYNTH)/smr_core.f $(ECO1_SRC)/applied flow/sdc/smr_core.sdc $(SYNTH_SCRIPT)
	@echo "synth: patched smr_core, log in $(ECO1_SYNTH)/smr_core.log"
	@$(SYNTH) $(SYNTH_SCRIPT) smr_core $< flow/sdc/smr_core.sdc $(ECO1_SYNTH) > $(ECO1_SYNTH)/smr_core.log 2>&1 \
	  || { tail -n 30 $(ECO1_SYNTH)/smr_core.log; echo "synth: patched smr_core failed"; exit 1; }
	@$(PYTHON) scripts/synth_summary.py $(ECO1_SYNTH) smr_core

# The change's layout: one scripted edit of the routed core of release 1.0,
# in a build folder of its own, with the same file names as that of 1.0
ECO1_CORE_BUILD := build/smr_core_eco1
ECO1_CORE_FLOW := flow/smr_core_eco1
ECO1_CORE_MODES ?= func bist shift capture
CORE_SDC_capture ?= flow/sdc/smr_core_capture.sdc
ECO1_CORE_SDC = $(foreach mode,$(ECO1_CORE_MODES),$(CORE_SDC_$(mode)))
ECO1_CORE_SDC_ALL = $(sort $(filter-out %_capture.sdc %_views.sdc,$(wildcard flow/sdc/smr_core*.sdc)) $(ECO1_CORE_SDC))
# the views keep the scan_out arcs, which the gates would make constant in func
ECO1_VIEWS_SDC = flow/sdc/smr_core_views.sdc
ECO1_CORE_SETTINGS = $(ECO1_CORE_FLOW)/settings.tcl $(CORE_FLOW)/settings.tcl

# the generated edit of the reset fix's cones; an empty file is no change
ECO1_CONES ?= $(ECO1_BUILD)/cones_edit.tcl

ECO1_CORE_ENV = CORE_BUILD=$(CORE_BUILD) ECO1_CORE_BUILD=$(ECO1_CORE_BUILD) ECO1_CONES=$(ECO1_CONES) \
  THREADS=$(THREADS) CORE_MODES="$(ECO1_CORE_MODES)" CORE_SDC="$(ECO1_CORE_SDC)"

.PHONY: eco1-core eco1-core-edit eco1-core-route eco1-core-gds eco1-core-views
eco1-core: eco1-core-edit eco1-core-route eco1-core-gds eco1-core-views eco1-core-picture

# scan_out gates, spares, the cones and repair buffers, placed on free
# sites and routed globally
eco1-core-edit: $(ECO1_CORE_BUILD)/5_1_edit.odb
$(ECO1_CORE_BUILD)/edit.signature: layout-signatures $(CORE_BUILD)/5_2_eco.odb $(ECO1_CONES)
	$(call signature,$(CORE_BUILD)/5_2_eco.def $(CORE_BUILD)/5_2_eco.spef $(ECO1_CONES) $(ECO1_CORE_SETTINGS) \
	  $(addprefix $(ECO1_CORE_FLOW)/,edit.tcl cells.tcl) $(addprefix $(CORE_FLOW)/,modes.tcl sram_nets.tcl) $(ECO1_CORE_SDC_ALL),edit|eco_route,$(ECO1_CORE_FLOW)/settings.tcl)
$(ECO1_CORE_BUILD)/5_1_edit.odb: $(ECO1_CORE_BUILD)/edit.signature
	$(call layout_run,$(ECO1_CORE_FLOW)/edit.tcl,$(ECO1_CORE_BUILD)/5_1_edit.log,$(ECO1_CORE_ENV))
	@grep -E '^edit:' $(ECO1_CORE_BUILD)/5_1_edit.log || true

# detailed route of the changes, antennas, extraction and timing; the chains
# are those of release 1.0
eco1-core-route: $(ECO1_CORE_BUILD)/5_2_eco.odb $(ECO1_CORE_BUILD)/scan_chains.tsv
$(ECO1_CORE_BUILD)/route.signature: layout-signatures $(ECO1_CORE_BUILD)/5_1_edit.odb
	$(call signature,$(ECO1_CORE_BUILD)/5_1_edit.def $(ECO1_CORE_SETTINGS) $(addprefix $(ECO1_CORE_FLOW)/,route.tcl cells.tcl) \
	  $(addprefix $(CORE_FLOW)/,modes.tcl sram_nets.tcl) $(ECO1_CORE_SDC_ALL),edit|eco_route,$(ECO1_CORE_FLOW)/settings.tcl)
$(ECO1_CORE_BUILD)/5_2_eco.odb: $(ECO1_CORE_BUILD)/route.signature
	$(call layout_run,$(ECO1_CORE_FLOW)/route.tcl,$(ECO1_CORE_BUILD)/5_2_eco.log,$(ECO1_CORE_ENV))
	@grep -E '^eco:' $(ECO1_CORE_BUILD)/5_2_eco.log || true
$(ECO1_CORE_BUILD)/scan_chains.tsv: $(CORE_BUILD)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# GDS with fill and picture, each SRAM cell merged once
eco1-core-gds: $(ECO1_CORE_BUILD)/smr_core.gds
$(ECO1_CORE_BUILD)/gds.signature: layout-signatures $(ECO1_CORE_BUILD)/5_2_eco.odb
	$(call signature,$(ECO1_CORE_BUILD)/5_2_eco.def $(ECO1_CORE_SETTINGS) $(addprefix $(ECO1_CORE_FLOW)/,finish.tcl) $(CORE_FLOW)/merge.py \
	  $(CORE_FLOW)/fill.py,eco_finish,$(ECO1_CORE_FLOW)/settings.tcl)
$(ECO1_CORE_BUILD)/smr_core.gds: $(ECO1_CORE_BUILD)/gds.signature
	$(call layout_run,$(ECO1_CORE_FLOW)/finish.tcl,$(ECO1_CORE_BUILD)/6_finish.log,$(ECO1_CORE_ENV))
	@grep -E '^(finish|merge):' $(ECO1_CORE_BUILD)/6_finish.log || true

# abstract and timing views by the views script of release 1.0, each
# corner in a session of its own
eco1-core-views: $(ECO1_CORE_BUILD)/views/smr_core.lef $(foreach name,$(CORE_VIEW_CORNERS),$(ECO1_CORE_BUILD)/views/smr_core_$(name).lib)
$(ECO1_CORE_BUILD)/views.signature: layout-signatures $(ECO1_CORE_BUILD)/5_2_eco.odb
	$(call signature,$(ECO1_CORE_BUILD)/5_2_eco.def $(ECO1_CORE_BUILD)/5_2_eco.spef $(CORE_FLOW)/views.tcl $(ECO1_CORE_SDC_ALL) $(ECO1_VIEWS_SDC),kit|corner|keepout|views,$(CORE_FLOW)/settings.tcl)
$(ECO1_CORE_BUILD)/views/smr_core_%.lib: $(ECO1_CORE_BUILD)/views.signature
	$(call layout_run,$(CORE_FLOW)/views.tcl,$(ECO1_CORE_BUILD)/views/$*.log,$(ECO1_CORE_ENV) CORE_BUILD=$(ECO1_CORE_BUILD) CORE_VIEW_CORNER=$* CORE_SDC=$(ECO1_VIEWS_SDC))
	@grep -E '^views:' $(ECO1_CORE_BUILD)/views/$*.log || true
$(ECO1_CORE_BUILD)/views/smr_core.lef: $(ECO1_CORE_BUILD)/views/smr_core_slow.lib

# the edit of the changed cones: the registers whose fan-in differs between
# the two syntheses take the new cones in the routed core of release 1.0
.PHONY: eco1-cones
eco1-cones: $(ECO1_CONES)
$(ECO1_CONES): build/synth/smr_core.v $(ECO1_SYNTH)/smr_core.v $(CORE_BUILD)/5_2_eco.v scripts/eco_cones.py
	@mkdir -p $(@D)
	@echo "eco1: cones of the patched core, log in $(ECO1_BUILD)/cones.log"
	@$(PYTHON) scripts/eco_cones.py $(wordlist 1,3,$^) -o $@ \
	  > $(ECO1_BUILD)/cones.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/cones.log; rm -f $@; exit 1; }
	@grep -v '^eco_cones:   removed ' $(ECO1_BUILD)/cones.log | grep -E 'change|pins|register|summary|  [a-z]|empty|wrote'

# picture of the changed core with its spare cells and scan_out gates
.PHONY: eco1-core-picture
eco1-core-picture: $(ECO1_CORE_BUILD)/5_2_eco.odb
	$(PYTHON_EXE) scripts/spare_picture.py --def $(ECO1_CORE_BUILD)/5_2_eco.def \
	  --lef $(foreach macro,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	  --out doc/images/smr_core_spares.png
SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
