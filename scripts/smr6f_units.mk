# Engine unit benches of the fast grade

SMR6F_UNITS_BUILD ?= build/own-smr6f-units
SMR6F_UNITS_CASES ?= tests/cases/smr6f
UNIT_ENGINES = SIM_VERILATE="$(SIM_VERILATE)" PYTHON="$(PYTHON)" sh scripts/unit_engines_smr6f.sh

.PHONY: unit-engines-smr6f unit-engines-smr6f-bad

# The locked loop and index benches on the grade's sources, against the
# mended vectors, which must equal the generator's output.
unit-engines-smr6f: $(SMR6F_SRC)/applied
	$(UNIT_ENGINES) --src $(SMR6F_SRC) --cases $(SMR6F_UNITS_CASES) --work $(SMR6F_UNITS_BUILD)/run

# Bad inputs. The grade's sources with the engine mends taken out must fail
# on the loop engine's late source dumps and on the index results. A copy of
# the vectors whose index results are the released ones must fail the
# comparison with the generator before any bench runs.
SMR6F_UNITS_BAD = $(SMR6F_UNITS_BUILD)/bad
SMR6F_UNITS_UNMENDED = $(SMR6F_UNITS_BAD)/unmended
$(SMR6F_UNITS_UNMENDED)/applied: $(SMR6F_SRC)/applied smr6f/02-engine-mends.patch
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(SMR6F_SRC)/rtl $(SMR6F_SRC)/tb $(@D)/
	patch -p1 -R -s -d $(@D) --no-backup-if-mismatch < smr6f/02-engine-mends.patch
	@grep -q 'HOLD_CYCLES\|age\[i\]\[7\]' $(@D)/rtl/smr_loop_engine.sv \
	  || { echo "unit-engines-smr6f-bad: the copy still holds the mended loop engine"; exit 1; }
	@touch $@

unit-engines-smr6f-bad: $(SMR6F_UNITS_UNMENDED)/applied
	$(call must_fail,$(UNIT_ENGINES) --src $(SMR6F_UNITS_UNMENDED) --cases $(SMR6F_UNITS_CASES) \
	  --work $(SMR6F_UNITS_BAD)/run-unmended,unit-engines-smr6f,$(SMR6F_UNITS_BAD)/unmended.log,fade switch 3[0-9] cycles on band 0)
	@grep -q 'index bench FAIL' $(SMR6F_UNITS_BAD)/unmended.log \
	  || { echo "unit-engines-smr6f-bad: the index bench passed on the unmended sources"; exit 1; }
	@rm -rf $(SMR6F_UNITS_BAD)/cases-released
	@mkdir -p $(SMR6F_UNITS_BAD)/cases-released
	cp $(SMR6F_UNITS_CASES)/*.hex $(SMR6F_UNITS_BAD)/cases-released/
	cp tests/cases/index_expected.hex $(SMR6F_UNITS_BAD)/cases-released/
	$(call must_fail,$(UNIT_ENGINES) --src $(SMR6F_SRC) --cases $(SMR6F_UNITS_BAD)/cases-released \
	  --work $(SMR6F_UNITS_BAD)/run-released,unit-engines-smr6f,$(SMR6F_UNITS_BAD)/released.log,differ from the generator.s: index_expected.hex$$)
	@echo "unit-engines-smr6f-bad: PASS, the check failed on both bad inputs"
