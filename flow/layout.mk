# Layout stages of smr_core and smr_chip

# Each stage keeps a signature of its inputs and reruns only when that
# signature changes by content, so a touched but equal file costs nothing.
# A signature covers the stage's scripts, the stage's own lines of the
# settings file and the DEF of the stage before.

# The part: the level's cell name, its build folder, netlist and size, and
# a file of the part's own settings read after the flow's, or none
CORE_DESIGN  ?= smr_core
CORE_BUILD   := build/smr_core
CORE_FLOW    := flow/smr_core
CORE_NETLIST ?= build/synth/smr_core.v
CORE_SIZE    ?= flow/size.tcl
PART_SETTINGS ?=
# a settings file that the part's own sources first, for its signatures
PART_BASE_SETTINGS ?=
CORE_SETTINGS = $(CORE_FLOW)/settings.tcl $(PART_BASE_SETTINGS) $(PART_SETTINGS)
CORE_MODES   ?= func bist shift
CORE_SDC_func ?= flow/sdc/smr_core.sdc
CORE_SDC_bist ?= flow/sdc/smr_core_bist.sdc
CORE_SDC_shift ?= flow/sdc/smr_core_shift.sdc
# The capture and view constraints of release 1.1 stay out of release 1.0's
# stage signatures, which its own modes' files and those they source make up.
CORE_SDC_ALL  = $(filter-out %_capture.sdc %_views.sdc,$(wildcard flow/sdc/smr_core*.sdc)) $(foreach mode,$(CORE_MODES),$(CORE_SDC_$(mode)))

.PHONY: core-floorplan core-place core-check core-image
.PHONY: layout-signatures

core-floorplan: $(CORE_BUILD)/2_grid.odb
CORE_REPORTS = $(foreach mode,$(CORE_MODES),$(CORE_BUILD)/report_$(mode).signature $(CORE_BUILD)/3_place_$(mode).ok)
core-place: $(CORE_BUILD)/3_place.odb $(CORE_REPORTS)

# write a signature: $(1) files, $(2) settings arrays, $(3) settings file
define signature
	@mkdir -p $(@D)
	@{ md5sum $(1) && grep -hE '^set ($(2))\(' $(3) | md5sum; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "layout: inputs of $(notdir $(basename $@)) changed"; fi
endef

# run a layout script with a log, keeping its exit status
define layout_run
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log in $(2)"
	@{ $(3) $(PNR) $(1) 2>&1; echo $$? > $(2).status; } | tee $(2) > /dev/null; \
	  status=`cat $(2).status`; grep -E '^(floorplan|macros|keep-out|pins|scan|spares|grid|place|report|chip|sram nets):' $(2) || true; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "layout: $(1) failed ($$status)"; exit $$status; fi
endef

CORE_ENV = CORE_DESIGN=$(CORE_DESIGN) CORE_BUILD=$(CORE_BUILD) CORE_NETLIST=$(CORE_NETLIST) CORE_SIZE=$(CORE_SIZE) \
  PART_SETTINGS=$(PART_SETTINGS) CORE_MODES="$(CORE_MODES)" CORE_SDC="$(foreach mode,$(CORE_MODES),$(CORE_SDC_$(mode)))" \
  CORE_VIEWS_SDC=$(CORE_VIEWS_SDC)

# smr_core floorplan, macros, keep-out, pins and scan swap
CORE_FLOORPLAN_INPUTS = $(CORE_NETLIST) $(wildcard $(CORE_SIZE)) \
  $(addprefix $(CORE_FLOW)/,floorplan.tcl macros.tcl keepout.tcl pins.tcl scan_swap.tcl)
$(CORE_BUILD)/floorplan.signature: layout-signatures
	$(call signature,$(CORE_FLOORPLAN_INPUTS),kit|floorplan|macros|keepout|pins|scan|part,$(CORE_SETTINGS))
$(CORE_BUILD)/1_floorplan.odb: $(CORE_BUILD)/floorplan.signature
	$(call layout_run,$(CORE_FLOW)/floorplan.tcl,$(CORE_BUILD)/1_floorplan.log,$(CORE_ENV))

# smr_core power grid
$(CORE_BUILD)/grid.signature: layout-signatures $(CORE_BUILD)/1_floorplan.odb
	$(call signature,$(CORE_BUILD)/1_floorplan.def $(CORE_FLOW)/grid.tcl,kit|grid|part,$(CORE_SETTINGS))
$(CORE_BUILD)/2_grid.odb: $(CORE_BUILD)/grid.signature
	$(call layout_run,$(CORE_FLOW)/grid.tcl,$(CORE_BUILD)/2_grid.log,$(CORE_ENV))

# smr_core global and detailed placement
$(CORE_BUILD)/place.signature: layout-signatures $(CORE_BUILD)/2_grid.odb
	$(call signature,$(CORE_BUILD)/2_grid.def $(CORE_FLOW)/place.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/scan_stitch.tcl $(CORE_FLOW)/spares.tcl $(CORE_FLOW)/sram_nets.tcl $(CORE_FLOW)/columns.tcl $(CORE_SDC_ALL),kit|corner|macros|placement|scan|part|spare,$(CORE_SETTINGS))
$(CORE_BUILD)/3_place.odb: $(CORE_BUILD)/place.signature
	$(call layout_run,$(CORE_FLOW)/place.tcl,$(CORE_BUILD)/3_place.log,$(CORE_ENV))

# smr_core placement report, one for each mode
$(CORE_BUILD)/report_%.signature: layout-signatures $(CORE_BUILD)/3_place.odb
	$(call signature,$(CORE_BUILD)/3_place.def $(CORE_FLOW)/report.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/columns.tcl $(CORE_SDC_ALL),kit|corner|macros|placement|part,$(CORE_SETTINGS))
$(CORE_BUILD)/3_place_%.ok: $(CORE_BUILD)/report_%.signature
	$(call layout_run,$(CORE_FLOW)/report.tcl,$(CORE_BUILD)/3_place_$*.log,$(CORE_ENV) CORE_MODE=$* CORE_SDC=$(CORE_SDC_$*))
	@touch $@

# floorplan targets on the placed core
core-check: core-place
	python3 scripts/check_floorplan.py --settings $(CORE_FLOW)/settings.tcl \
	  --floorplan $(CORE_BUILD)/1_floorplan.def --placed $(CORE_BUILD)/3_place.def

# picture of the placed core, drawn by the open OpenROAD build and cut to a
# palette of 216 colours to stay small
core-image: core-place
	QT_QPA_PLATFORM=offscreen CORE_BUILD=$(CORE_BUILD) CORE_IMAGE=$(CORE_BUILD)/3_place.png openroad -no_init -exit $(CORE_FLOW)/image.tcl
	python3 $(CORE_FLOW)/image_palette.py $(CORE_BUILD)/3_place.png doc/images/$(CORE_DESIGN)_placed.png

layout-signatures:

# smr_core clock tree, early SRAM clock branch and timing repair
.PHONY: core-cts core-groute core-route core-gds core-views
core-cts: $(CORE_BUILD)/4_cts.odb
$(CORE_BUILD)/cts.signature: layout-signatures $(CORE_BUILD)/3_place.odb
	$(call signature,$(CORE_BUILD)/3_place.def $(CORE_FLOW)/cts.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/sram_nets.tcl $(CORE_FLOW)/modes.tcl $(CORE_SDC_ALL),kit|corner|placement|cts|part,$(CORE_SETTINGS))
$(CORE_BUILD)/4_cts.odb: $(CORE_BUILD)/cts.signature
	$(call layout_run,$(CORE_FLOW)/cts.tcl,$(CORE_BUILD)/4_cts.log,$(CORE_ENV))
	@grep -E '^cts:' $(CORE_BUILD)/4_cts.log || true

# smr_core global route, judged before any detailed routing
core-groute: $(CORE_BUILD)/5_1_groute.odb
$(CORE_BUILD)/groute.signature: layout-signatures $(CORE_BUILD)/4_cts.odb
	$(call signature,$(CORE_BUILD)/4_cts.def $(CORE_FLOW)/route.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/sram_nets.tcl $(CORE_FLOW)/modes.tcl $(CORE_SDC_ALL),kit|corner|placement|cts|route|part,$(CORE_SETTINGS))
$(CORE_BUILD)/5_1_groute.odb: $(CORE_BUILD)/groute.signature
	$(call layout_run,$(CORE_FLOW)/route.tcl,$(CORE_BUILD)/5_1_groute.log,$(CORE_ENV) CORE_ROUTE_STEP=global)
	@grep -E '^route:' $(CORE_BUILD)/5_1_groute.log || true

# smr_core detailed route, antenna repair and filler cells
core-route: $(CORE_BUILD)/5_route.odb
$(CORE_BUILD)/route.signature: layout-signatures $(CORE_BUILD)/5_1_groute.odb
	$(call signature,$(CORE_BUILD)/5_1_groute.def $(CORE_FLOW)/route.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/sram_nets.tcl $(CORE_FLOW)/modes.tcl $(CORE_SDC_ALL),kit|corner|placement|cts|route|part,$(CORE_SETTINGS))
$(CORE_BUILD)/5_route.odb: $(CORE_BUILD)/route.signature
	$(call layout_run,$(CORE_FLOW)/route.tcl,$(CORE_BUILD)/5_route.log,$(CORE_ENV) CORE_ROUTE_STEP=detail)
	@grep -E '^route:' $(CORE_BUILD)/5_route.log || true

# smr_core repair of slew and load on the extracted wires, as an ECO on
# the routed database
.PHONY: core-eco
core-eco: $(CORE_BUILD)/5_2_eco.odb
$(CORE_BUILD)/eco.signature: layout-signatures $(CORE_BUILD)/5_route.odb
	$(call signature,$(CORE_BUILD)/5_route.def $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_FLOW)/sram_nets.tcl $(CORE_FLOW)/modes.tcl $(CORE_SDC_ALL),kit|corner|placement|route|part|eco,$(CORE_SETTINGS))
$(CORE_BUILD)/5_2_eco.odb: $(CORE_BUILD)/eco.signature
	$(call layout_run,$(CORE_FLOW)/eco.tcl,$(CORE_BUILD)/5_2_eco_first.log,$(CORE_ENV) ECO_FROM=5_route ECO_TO=5_2_eco_first ECO_ROUND=first)
	@grep -E '^eco:' $(CORE_BUILD)/5_2_eco_first.log || true
	$(call layout_run,$(CORE_FLOW)/eco.tcl,$(CORE_BUILD)/5_2_eco.log,$(CORE_ENV) ECO_FROM=5_2_eco_first ECO_TO=5_2_eco ECO_ROUND=last)
	@grep -E '^eco:' $(CORE_BUILD)/5_2_eco.log || true

# smr_core GDS with fill, and its picture
CORE_IMAGE ?= doc/images/$(CORE_DESIGN).png
core-gds: $(CORE_BUILD)/$(CORE_DESIGN).gds
$(CORE_BUILD)/gds.signature: layout-signatures $(CORE_BUILD)/5_2_eco.odb
	$(call signature,$(CORE_BUILD)/5_2_eco.def $(CORE_FLOW)/finish.tcl $(CORE_FLOW)/fill.py $(CORE_FLOW)/merge.py,kit|keepout|finish|part,$(CORE_SETTINGS))
$(CORE_BUILD)/$(CORE_DESIGN).gds: $(CORE_BUILD)/gds.signature
	$(call layout_run,$(CORE_FLOW)/finish.tcl,$(CORE_BUILD)/6_finish.log,$(CORE_ENV))
	@grep -E '^finish:' $(CORE_BUILD)/6_finish.log || true
	python3 $(CORE_FLOW)/image_palette.py $(CORE_BUILD)/$(CORE_DESIGN).png $(CORE_IMAGE)

# smr_core abstract and timing views, each corner in a session of its own;
# the slow session writes the abstract too
CORE_VIEW_CORNERS = slow typical fast
core-views: $(CORE_BUILD)/views/$(CORE_DESIGN).lef $(foreach name,$(CORE_VIEW_CORNERS),$(CORE_BUILD)/views/$(CORE_DESIGN)_$(name).lib)
$(CORE_BUILD)/views.signature: layout-signatures $(CORE_BUILD)/5_2_eco.odb
	$(call signature,$(CORE_BUILD)/5_2_eco.def $(CORE_FLOW)/views.tcl $(CORE_FLOW)/parasitics.tcl $(CORE_SDC_ALL) $(CORE_VIEWS_SDC),kit|corner|keepout|views|part,$(CORE_SETTINGS))
$(CORE_BUILD)/views/$(CORE_DESIGN)_%.lib: $(CORE_BUILD)/views.signature
	$(call layout_run,$(CORE_FLOW)/views.tcl,$(CORE_BUILD)/views/$*.log,$(CORE_ENV) CORE_VIEW_CORNER=$*)
	@grep -E '^views:' $(CORE_BUILD)/views/$*.log || true
$(CORE_BUILD)/views/$(CORE_DESIGN).lef: $(CORE_BUILD)/views/$(CORE_DESIGN)_slow.lib
