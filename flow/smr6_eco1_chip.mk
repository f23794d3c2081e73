# Release 1.3 chip: the routed chip of release 1.2 with the changed core

SMR6E_CORE_BUILD ?= build/smr6_core_eco1
SMR6E_CHIP_BUILD := build/smr6_chip_eco1

# Stop at once where the change's core folder is release 1.2's. The change
# stage writes every file of its folder, and would overwrite the layout that
# it starts from.
ifeq ($(or $(realpath $(SMR6E_CORE_BUILD)),$(abspath $(SMR6E_CORE_BUILD))),$(or $(realpath $(SMR6_CORE_BUILD)),$(abspath $(SMR6_CORE_BUILD))))
$(error SMR6E_CORE_BUILD is release 1.2's core folder $(SMR6_CORE_BUILD), which release 1.3 must never write)
endif
SMR6E_CHIP_MODES := func bist shift capture
SMR6E_CORE_VIEWS = $(SMR6E_CORE_BUILD)/smr6_core.gds $(SMR6E_CORE_BUILD)/views/smr6_core.lef \
  $(foreach name,slow typical fast,$(SMR6E_CORE_BUILD)/views/smr6_core_$(name).lib)

# The chip's picture goes to the build folder, so that the committed picture
# of release 1.2's chip stays as it is.
SMR6E_CHIP_VARS = CHIP_DESIGN=smr6_chip CORE_DESIGN=smr6_core CHIP_BUILD=$(SMR6E_CHIP_BUILD) CORE_VIEWS=$(SMR6E_CORE_BUILD) \
  CHIP_NETLIST=$(SMR6_SYNTH)/smr6_chip.v CORE_SIZE=flow/smr6/size.tcl CHIP_MODES="$(SMR6E_CHIP_MODES)" \
  CHIP_SDC_capture=$(SMR6_CHIP_SDC_capture) CHIP_IMAGE=$(SMR6E_CHIP_BUILD)/smr6_chip_small.png

.PHONY: smr6-eco1-chip smr6-eco1-lef-check

# Take the routed top of release 1.2 as it is. The change is metal-only
# inside the core and keeps its pins and outline, so no top wire moves; the
# top's database, timing views and GDS are then written again around the
# changed core. The start copy is made in the outer make alone, where
# CHIP_BUILD is not the change's folder.
ifneq ($(CHIP_BUILD),$(SMR6E_CHIP_BUILD))
$(SMR6E_CHIP_BUILD)/start.signature: layout-signatures $(SMR6_CHIP_BUILD)/4_route.odb
	$(call signature,$(SMR6_CHIP_BUILD)/4_route.def,kit|chip,$(CHIP_FLOW)/settings.tcl)
$(SMR6E_CHIP_BUILD)/4_route.odb: $(SMR6E_CHIP_BUILD)/start.signature
	cp $(SMR6_CHIP_BUILD)/4_route.def $(SMR6E_CHIP_BUILD)/4_route.def
	cp $(SMR6_CHIP_BUILD)/4_route.odb $(SMR6E_CHIP_BUILD)/4_route.odb
endif

# The top was routed against release 1.2's abstract of the core, so the
# changed core must keep its outline and every pin shape. Its obstructions
# may grow where new wires fill a gap of 1.2's, since the abstract is drawn
# from the wires, and the check prints how many lines of them differ. The
# check reads both files as they are and makes neither, so that it can run
# on any core folder.
SMR6_CORE_LEF = $(SMR6_CORE_BUILD)/views/smr6_core.lef
SMR6E_CORE_LEF = $(SMR6E_CORE_BUILD)/views/smr6_core.lef
smr6-eco1-lef-check:
	@for lef in $(SMR6_CORE_LEF) $(SMR6E_CORE_LEF); do [ -f $$lef ] || { echo "smr6-eco1: FAIL no abstract $$lef"; exit 1; }; done
	@if cmp -s $(SMR6_CORE_LEF) $(SMR6E_CORE_LEF); then echo "smr6-eco1: abstract $(SMR6E_CORE_LEF) equal to release 1.2's"; exit 0; fi; \
	  outline() { grep -E '^  (CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE) ' $$1; }; \
	  pins() { awk '/^  PIN / { inside = 1; text = "" } inside { text = text $$0 "|" } inside && /^  END / { print text; inside = 0 }' $$1 | sort; }; \
	  obstructions() { sed -n '/^  OBS$$/,/^  END$$/p' $$1; }; \
	  count() { diff <($$1 $(SMR6_CORE_LEF)) <($$1 $(SMR6E_CORE_LEF)) | grep -c '^[<>]'; }; \
	  outline_changes=`count outline`; pin_changes=`count pins`; order=; \
	  [ "`grep '^  PIN ' $(SMR6_CORE_LEF)`" = "`grep '^  PIN ' $(SMR6E_CORE_LEF)`" ] || order=", listed in another order"; \
	  summary="$$outline_changes lines of outline, $$pin_changes lines of pins$$order, `count obstructions` lines of obstructions"; \
	  if [ "$$outline_changes" != 0 ] || [ "$$pin_changes" != 0 ]; then \
	    echo "smr6-eco1: FAIL abstract $(SMR6E_CORE_LEF) differs from $(SMR6_CORE_LEF) in its outline or pins: $$summary"; exit 1; fi; \
	  echo "smr6-eco1: abstract $(SMR6E_CORE_LEF) keeps the outline and pins of $(SMR6_CORE_LEF): $$summary"

# export, views of all four modes and GDS, by the chip's own rules, once
# the core's views are made and its abstract keeps 1.2's outline and pins
smr6-eco1-chip: $(SMR6E_CHIP_BUILD)/4_route.odb $(SMR6E_CORE_VIEWS)
	@$(MAKE) --no-print-directory smr6-eco1-lef-check
	$(MAKE) --no-print-directory $(SMR6E_CHIP_VARS) -o $(SMR6E_CHIP_BUILD)/4_route.odb \
	  $(SMR6E_CHIP_BUILD)/smr6_chip.gds $(SMR6E_CHIP_BUILD)/smr6_chip.odb \
	  $(foreach mode,$(SMR6E_CHIP_MODES),$(SMR6E_CHIP_BUILD)/views/smr6_chip_$(mode).sdc)
