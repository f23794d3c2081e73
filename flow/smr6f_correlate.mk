# Correlation of the fast grade's parasitics with the sign-off's, on the
# routed core of release 1.2 at its own period

CORRELATE_BUILD := build/correlation/smr6_core
CORRELATE_LAYOUT := build/smr6_core/5_2_eco.odb
CORRELATE_GRADE_SETTINGS ?= flow/smr6f/core.tcl
CORRELATE_ENV = CORE_DESIGN=smr6_core CORE_MODES="func shift" \
  CORE_SDC="flow/sdc/smr_core.sdc flow/sdc/smr_core_shift.sdc" CORRELATE_LAYOUT=$(CORRELATE_LAYOUT) \
  CORRELATE_SIGNOFF_SPEF_DIR=$(CORRELATE_BUILD)/signoff/parasitics THREADS=$(THREADS)
CORRELATE_ENV_base = $(CORRELATE_ENV) PART_SETTINGS=flow/smr6/core.tcl CORRELATE_SCALED=0 CORRELATE_OUT=$(CORRELATE_BUILD)/base
CORRELATE_ENV_capacitance = $(CORRELATE_ENV) PART_SETTINGS=$(CORRELATE_GRADE_SETTINGS) CORRELATE_SCALED=1 CORRELATE_VIAS=0 \
  CORRELATE_OUT=$(CORRELATE_BUILD)/capacitance
CORRELATE_ENV_grade = $(CORRELATE_ENV) PART_SETTINGS=$(CORRELATE_GRADE_SETTINGS) CORRELATE_SCALED=1 CORRELATE_OUT=$(CORRELATE_BUILD)/grade

# run one step of the correlation: $(1) settings (base, capacitance or grade), $(2) step
define correlate_step
	@mkdir -p $(CORRELATE_BUILD)/$(1)
	@echo "correlate: $(1) $(2), log in $(CORRELATE_BUILD)/$(1)/$(2).log"
	@$(CORRELATE_ENV_$(1)) CORRELATE_STEP=$(2) $(PNR) flow/smr6f/correlate.tcl > $(CORRELATE_BUILD)/$(1)/$(2).log 2>&1 \
	  || { grep -E '^correlate:' $(CORRELATE_BUILD)/$(1)/$(2).log; tail -n 20 $(CORRELATE_BUILD)/$(1)/$(2).log; echo "correlate: $(1) $(2) failed"; exit 1; }
	@grep -E '^correlate:' $(CORRELATE_BUILD)/$(1)/$(2).log

endef

# The sign-off times the same layout at its own corners. Then the flow
# extracts and times it with the released parts' settings, with the fast
# grade's capacitance scaling alone and with all of the grade's settings,
# each corner alone and both together.
.PHONY: smr6f-correlate smr6f-correlate-bad
$(CORRELATE_BUILD)/signoff/report.json: $(CORRELATE_LAYOUT)
	$(SIGNOFF) signoff/smr6_core.toml --only slack --out $(@D)
smr6f-correlate: $(CORRELATE_BUILD)/signoff/report.json
	$(foreach settings,base capacitance grade,$(foreach step,extract slow fast corners,$(call correlate_step,$(settings),$(step))))
	$(PYTHON) scripts/parasitics_correlation.py --base $(CORRELATE_BUILD)/base --capacitance $(CORRELATE_BUILD)/capacitance \
	  --grade $(CORRELATE_BUILD)/grade \
	  --signoff $(CORRELATE_BUILD)/signoff --out $(CORRELATE_BUILD)/path_nets.tsv

# The check that the scaling reaches the timer, seen failing on the
# extraction read unscaled at every scene
smr6f-correlate-bad: smr6f-correlate
	$(call must_fail,$(CORRELATE_ENV_grade) CORRELATE_STEP=corners CORRELATE_BREAK=unscaled $(PNR) flow/smr6f/correlate.tcl,correlate,$(CORRELATE_BUILD)/bad/unscaled.log,^correlate: FAIL extraction func .* slow/fast 1.0000$(comma) expected 1.2727)
