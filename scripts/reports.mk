# Timing and IR report pages

SIGNOFF_BUILD ?= build/signoff
OWN_BUILD ?= build/own
PYTHON ?= python3

# sign-off runs of both levels of the latest release, each named by its
# folder unless given, and their configurations
REPORT_CORE_CONFIG ?= signoff/smr_core_eco1.toml
REPORT_CHIP_CONFIG ?= signoff/smr_chip_eco1.toml
REPORT_CORE ?= $(SIGNOFF_BUILD)/smr_core-eco1
REPORT_CORE_RUN ?= $(notdir $(REPORT_CORE))
REPORT_CHIP ?= $(SIGNOFF_BUILD)/smr_chip-eco1
REPORT_CHIP_RUN ?= $(notdir $(REPORT_CHIP))

# The IR page takes the chip run above unless another one is named here,
# with the commit of its layout.
REPORT_CHIP_IR ?=
REPORT_CHIP_IR_RUN ?= $(notdir $(REPORT_CHIP_IR))
REPORT_CHIP_IR_COMMIT ?= $(REPORT_COMMIT)

# flat timing logs of the own checks
REPORT_FLAT ?= build/own-eco1/flat
REPORT_FLAT_RUN ?= flat-timing

# names of the levels and the pages written
REPORT_PAGES ?= --timing-page doc/timing_report.rst --ir-page doc/ir_report.rst

# commit that the layouts were built from
REPORT_COMMIT ?= HEAD

# Checkout whose build folder holds the runs above. A release run's clone
# is named here, so that its folders are read while the pages name them
# from the top of that clone.
REPORT_CHECKOUT ?= .
REPORT_TARGET ?= reports

.PHONY: reports
reports:
	$(PYTHON) scripts/timing_report.py \
	  --core $(REPORT_CORE) --core-run '$(REPORT_CORE_RUN)' \
	  --chip $(REPORT_CHIP) --chip-run '$(REPORT_CHIP_RUN)' \
	  $(if $(REPORT_CHIP_IR),--chip-ir $(REPORT_CHIP_IR) --chip-ir-run '$(REPORT_CHIP_IR_RUN)' --chip-ir-commit $(REPORT_CHIP_IR_COMMIT)) \
	  --flat $(REPORT_FLAT) --flat-run '$(REPORT_FLAT_RUN)' --commit $(REPORT_COMMIT) \
	  --core-config $(REPORT_CORE_CONFIG) --chip-config $(REPORT_CHIP_CONFIG) \
	  --checkout $(REPORT_CHECKOUT) --target $(REPORT_TARGET) \
	  $(REPORT_PAGES)

# the six-channel pages of release 1.2, which those of release 1.3 replace
.PHONY: reports-smr6
reports-smr6:
	$(MAKE) --no-print-directory reports REPORT_TARGET=$@ REPORT_CORE=$(SIGNOFF_BUILD)/smr6_core REPORT_CHIP=$(SIGNOFF_BUILD)/smr6_chip \
	  REPORT_CORE_CONFIG=signoff/smr6_core.toml REPORT_CHIP_CONFIG=signoff/smr6_chip.toml REPORT_FLAT=build/own-smr6/flat \
	  REPORT_PAGES="--core-name smr6_core --chip-name smr6_chip --timing-page doc/timing_report_smr6.rst --ir-page doc/ir_report_smr6.rst"

# The six-channel pages of release 1.3. They were written from release run
# signoff-release-5, whose clone kept its build folder, with
#   make reports-smr6-eco1 REPORT_CHECKOUT=CLONE REPORT_COMMIT=04f020d \
#     REPORT_CORE_RUN=signoff-release-5 REPORT_CHIP_RUN=signoff-release-5 \
#     REPORT_FLAT_RUN="own check flat-timing, signoff-release-5"
.PHONY: reports-smr6-eco1
reports-smr6-eco1:
	$(MAKE) --no-print-directory reports REPORT_TARGET=$@ \
	  REPORT_CORE=$(SIGNOFF_BUILD)/smr6_core-eco1 REPORT_CHIP=$(SIGNOFF_BUILD)/smr6_chip-eco1 \
	  REPORT_CORE_CONFIG=signoff/smr6_core_eco1.toml REPORT_CHIP_CONFIG=signoff/smr6_chip_eco1.toml \
	  REPORT_FLAT=build/own-smr6-eco1/flat \
	  REPORT_PAGES="--core-name smr6_core --chip-name smr6_chip --timing-page doc/timing_report_smr6.rst --ir-page doc/ir_report_smr6.rst"

# The fast grade's pages of release 1.4, written from its release run in the
# same way as those of release 1.3
.PHONY: reports-smr6f
reports-smr6f:
	$(MAKE) --no-print-directory reports REPORT_TARGET=$@ \
	  REPORT_CORE=$(SIGNOFF_BUILD)/smr6f_core REPORT_CHIP=$(SIGNOFF_BUILD)/smr6f_chip \
	  REPORT_CORE_CONFIG=signoff/smr6f_core.toml REPORT_CHIP_CONFIG=signoff/smr6f_chip.toml \
	  REPORT_FLAT=build/own-smr6f/flat \
	  REPORT_PAGES="--core-name smr6f_core --chip-name smr6f_chip --timing-page doc/timing_report_smr6f.rst --ir-page doc/ir_report_smr6f.rst"

# The pages of releases 1.6 and 1.7, which replace those of 1.1 and 1.3
.PHONY: reports-smr-mend reports-smr6-mend
reports-smr-mend:
	$(MAKE) --no-print-directory reports REPORT_TARGET=$@ \
	  REPORT_CORE=$(SIGNOFF_BUILD)/smr_core-mend REPORT_CHIP=$(SIGNOFF_BUILD)/smr_chip-mend \
	  REPORT_CORE_CONFIG=signoff/smr_core_mend.toml REPORT_CHIP_CONFIG=signoff/smr_chip_mend.toml \
	  REPORT_FLAT=build/own-smr-mend/flat
reports-smr6-mend:
	$(MAKE) --no-print-directory reports REPORT_TARGET=$@ \
	  REPORT_CORE=$(SIGNOFF_BUILD)/smr6_core-mend REPORT_CHIP=$(SIGNOFF_BUILD)/smr6_chip-mend \
	  REPORT_CORE_CONFIG=signoff/smr6_core_mend.toml REPORT_CHIP_CONFIG=signoff/smr6_chip_mend.toml \
	  REPORT_FLAT=build/own-smr6-mend/flat \
	  REPORT_PAGES="--core-name smr6_core --chip-name smr6_chip --timing-page doc/timing_report_smr6.rst --ir-page doc/ir_report_smr6.rst"
