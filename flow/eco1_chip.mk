# Release 1.1 chip: the routed chip of release 1.0 with the changed core

ECO1_CHIP_BUILD := build/smr_chip_eco1
ECO1_CORE_BUILD ?= build/smr_core_eco1
ECO1_CHIP_MODES := func bist shift capture
CHIP_SDC_capture ?= flow/sdc/smr_chip_capture.sdc
ECO1_CHIP_VARS = CHIP_BUILD=$(ECO1_CHIP_BUILD) CORE_VIEWS=$(ECO1_CORE_BUILD) CHIP_MODES="$(ECO1_CHIP_MODES)"

.PHONY: eco1-chip

# Take the routed top of release 1.0 as it is. The change keeps the core's
# pins and outline, so no top wire moves; the top's database, timing views
# and GDS are then written again around the changed core.
# The rules below, by which the chip's own stages run in the change's
# folder, name the start copy too; they never remake it.
ifneq ($(CHIP_BUILD),$(ECO1_CHIP_BUILD))
$(ECO1_CHIP_BUILD)/start.signature: layout-signatures $(CHIP_BUILD)/4_route.odb
	$(call signature,$(CHIP_BUILD)/4_route.def,kit|chip,$(CHIP_FLOW)/settings.tcl)
$(ECO1_CHIP_BUILD)/4_route.odb: $(ECO1_CHIP_BUILD)/start.signature
	cp $(CHIP_BUILD)/4_route.def $(ECO1_CHIP_BUILD)/4_route.def
	cp $(CHIP_BUILD)/4_route.odb $(ECO1_CHIP_BUILD)/4_route.odb
endif

# export, views of all four modes and GDS, by the chip's own rules
eco1-chip: $(ECO1_CHIP_BUILD)/4_route.odb $(ECO1_CORE_BUILD)/smr_core.gds \
  $(ECO1_CORE_BUILD)/views/smr_core.lef $(foreach name,slow typical fast,$(ECO1_CORE_BUILD)/views/smr_core_$(name).lib)
	$(MAKE) --no-print-directory $(ECO1_CHIP_VARS) -o $(ECO1_CHIP_BUILD)/4_route.odb \
	  $(ECO1_CHIP_BUILD)/smr_chip.gds $(ECO1_CHIP_BUILD)/smr_chip.odb \
	  $(foreach mode,$(ECO1_CHIP_MODES),$(ECO1_CHIP_BUILD)/views/smr_chip_$(mode).sdc)
