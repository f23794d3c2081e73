# Layout stages of the chip

# The part is chosen by CHIP_DESIGN and the core's views by CORE_DESIGN and
# CORE_VIEWS. Release 1.0's chip is the default.
CHIP_DESIGN  ?= smr_chip
CHIP_BUILD   ?= build/$(CHIP_DESIGN)
CHIP_FLOW    := flow/smr_chip
CHIP_NETLIST ?= build/synth/smr_chip.v
CHIP_PART_SETTINGS ?=
CHIP_SETTINGS = $(CHIP_FLOW)/settings.tcl $(CHIP_PART_SETTINGS)
CHIP_IMAGE   ?= doc/images/$(CHIP_DESIGN).png
CHIP_MODES   ?= func bist shift
CHIP_SDC_func  ?= flow/sdc/smr_chip.sdc
CHIP_SDC_bist  ?= flow/sdc/smr_chip_bist.sdc
CHIP_SDC_shift ?= flow/sdc/smr_chip_shift.sdc
CHIP_SDC_ALL  = $(filter-out %_capture.sdc,$(wildcard flow/sdc/smr_chip*.sdc)) $(filter %_capture.sdc,$(foreach mode,$(CHIP_MODES),$(CHIP_SDC_$(mode))))

# The routed core that the chip takes: its abstract and timing views, GDS,
# netlist and parasitics, all as the core's own flow writes them.
CORE_DESIGN ?= smr_core
CORE_VIEWS  ?= $(CORE_BUILD)
CORE_LEF     = $(CORE_VIEWS)/views/$(CORE_DESIGN).lef
CORE_LIBS    = $(foreach name,slow typical fast,$(CORE_VIEWS)/views/$(CORE_DESIGN)_$(name).lib)
CORE_GDS     = $(CORE_VIEWS)/$(CORE_DESIGN).gds

.PHONY: chip chip-floorplan chip-grid chip-place chip-route chip-odb chip-views chip-gds
chip: chip-gds chip-odb chip-views
chip-floorplan: $(CHIP_BUILD)/1_floorplan.odb
chip-grid: $(CHIP_BUILD)/2_grid.odb
chip-place: $(CHIP_BUILD)/3_place.odb
chip-route: $(CHIP_BUILD)/4_route.odb
chip-odb: $(CHIP_BUILD)/$(CHIP_DESIGN).odb
chip-views: $(foreach mode,$(CHIP_MODES),$(CHIP_BUILD)/views/$(CHIP_DESIGN)_$(mode).sdc)
chip-gds: $(CHIP_BUILD)/$(CHIP_DESIGN).gds

CHIP_ENV = CHIP_DESIGN=$(CHIP_DESIGN) CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) \
  CORE_SIZE=$(CORE_SIZE) PART_SETTINGS=$(CHIP_PART_SETTINGS) \
  CORE_LEF=$(CORE_LEF) CORE_GDS=$(CORE_GDS) CORE_LIB_SLOW=$(CORE_VIEWS)/views/$(CORE_DESIGN)_slow.lib

# pad ring and core block
$(CHIP_BUILD)/floorplan.signature: layout-signatures $(CORE_LEF)
	$(call signature,$(CHIP_NETLIST) $(wildcard $(CORE_SIZE)) $(CORE_LEF) $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/pads.tcl,kit|chip|pads|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/1_floorplan.odb: $(CHIP_BUILD)/floorplan.signature
	$(call layout_run,$(CHIP_FLOW)/floorplan.tcl,$(CHIP_BUILD)/1_floorplan.log,$(CHIP_ENV))

# Core ring and top grid. This stage and the two after it read the core's
# abstract too, whose obstructions can change while its outline and pins,
# and so the floorplan, stay as they were.
$(CHIP_BUILD)/grid.signature: layout-signatures $(CHIP_BUILD)/1_floorplan.odb
	$(call signature,$(CHIP_BUILD)/1_floorplan.def $(CORE_LEF) $(CHIP_FLOW)/grid.tcl,kit|chip|ring|grid|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/2_grid.odb: $(CHIP_BUILD)/grid.signature
	$(call layout_run,$(CHIP_FLOW)/grid.tcl,$(CHIP_BUILD)/2_grid.log,$(CHIP_ENV))

# antenna diodes at the block's inputs
$(CHIP_BUILD)/place.signature: layout-signatures $(CHIP_BUILD)/2_grid.odb
	$(call signature,$(CHIP_BUILD)/2_grid.def $(CORE_LEF) $(CHIP_FLOW)/place.tcl,kit|chip|placement|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/3_place.odb: $(CHIP_BUILD)/place.signature
	$(call layout_run,$(CHIP_FLOW)/place.tcl,$(CHIP_BUILD)/3_place.log,$(CHIP_ENV))

# routing of the pad nets
$(CHIP_BUILD)/route.signature: layout-signatures $(CHIP_BUILD)/3_place.odb
	$(call signature,$(CHIP_BUILD)/3_place.def $(CORE_LEF) $(CHIP_FLOW)/route.tcl,kit|chip|keepout|route|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/4_route.odb: $(CHIP_BUILD)/route.signature
	$(call layout_run,$(CHIP_FLOW)/route.tcl,$(CHIP_BUILD)/4_route.log,$(CHIP_ENV))
	@grep -E '^route:' $(CHIP_BUILD)/4_route.log || true

# database of the routed top, written by the open OpenROAD build
$(CHIP_BUILD)/export.signature: layout-signatures $(CHIP_BUILD)/4_route.odb $(CORE_LEF)
	$(call signature,$(CHIP_BUILD)/4_route.def $(CORE_LEF) $(CHIP_FLOW)/export.tcl,kit|pads|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/$(CHIP_DESIGN).odb: $(CHIP_BUILD)/export.signature
	@$(CHIP_ENV) openroad -no_init -exit $(CHIP_FLOW)/export.tcl > $(CHIP_BUILD)/export.log 2>&1 \
	  || { tail -n 20 $(CHIP_BUILD)/export.log; exit 1; }
	@grep -E '^export:' $(CHIP_BUILD)/export.log

# hand-off netlist, parasitics and constraints, one session a mode;
# the func session writes the netlist and parasitics too
$(CHIP_BUILD)/views.signature: layout-signatures $(CHIP_BUILD)/4_route.odb $(CORE_LIBS)
	$(call signature,$(CHIP_BUILD)/4_route.def $(CORE_LIBS) $(CHIP_FLOW)/views.tcl $(CHIP_SDC_ALL),kit|views|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/views/$(CHIP_DESIGN)_%.sdc: $(CHIP_BUILD)/views.signature
	$(call layout_run,$(CHIP_FLOW)/views.tcl,$(CHIP_BUILD)/views/$*.log,$(CHIP_ENV) CHIP_MODE=$* CHIP_SDC=$(CHIP_SDC_$*))
	@grep -E '^views:' $(CHIP_BUILD)/views/$*.log || true

# GDS with the core, seal ring and fill, and its picture
$(CHIP_BUILD)/gds.signature: layout-signatures $(CHIP_BUILD)/4_route.odb $(CORE_GDS)
	$(call signature,$(CHIP_BUILD)/4_route.def $(CORE_GDS) $(CHIP_FLOW)/finish.tcl $(CHIP_FLOW)/fill.py,kit|chip|keepout|finish|part,$(CHIP_SETTINGS))
$(CHIP_BUILD)/$(CHIP_DESIGN).gds: $(CHIP_BUILD)/gds.signature
	$(call layout_run,$(CHIP_FLOW)/finish.tcl,$(CHIP_BUILD)/5_finish.log,$(CHIP_ENV))
	@grep -E '^finish:' $(CHIP_BUILD)/5_finish.log || true
	python3 $(CORE_FLOW)/image_palette.py $(CHIP_BUILD)/$(CHIP_DESIGN).png $(CHIP_IMAGE)
