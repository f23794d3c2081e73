# Layout stages of smr_chip

CHIP_BUILD   := build/smr_chip
CHIP_FLOW    := flow/smr_chip
CHIP_NETLIST ?= build/synth/smr_chip.v

.PHONY: chip-floorplan chip-place
chip-floorplan: $(CHIP_BUILD)/1_floorplan.odb
chip-place: $(CHIP_BUILD)/2_place.odb

CHIP_ENV = CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) CORE_SIZE=$(CORE_SIZE) CORE_LEF=$(CORE_BUILD)/smr_core.lef

# smr_chip pad ring, core block and core ring
$(CHIP_BUILD)/floorplan.signature: layout-signatures $(CORE_BUILD)/3_place.odb
	$(call signature,$(CHIP_NETLIST) $(wildcard $(CORE_SIZE)) $(CORE_BUILD)/smr_core.lef $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/pads.tcl,kit|chip|pads|ring,$(CHIP_FLOW)/settings.tcl)
$(CHIP_BUILD)/1_floorplan.odb: $(CHIP_BUILD)/floorplan.signature
	$(call layout_run,$(CHIP_FLOW)/floorplan.tcl,$(CHIP_BUILD)/1_floorplan.log,$(CHIP_ENV))

# smr_chip placement
$(CHIP_BUILD)/place.signature: layout-signatures $(CHIP_BUILD)/1_floorplan.odb
	$(call signature,$(CHIP_BUILD)/1_floorplan.def $(CHIP_FLOW)/place.tcl,kit|placement,$(CHIP_FLOW)/settings.tcl)
$(CHIP_BUILD)/2_place.odb: $(CHIP_BUILD)/place.signature
	$(call layout_run,$(CHIP_FLOW)/place.tcl,$(CHIP_BUILD)/2_place.log,$(CHIP_ENV))

