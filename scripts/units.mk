# Engine unit benches of the current parts

UNITS_BUILD ?= build/own-units
UNIT_ENGINES = SIM_VERILATE="$(SIM_VERILATE)" PYTHON="$(PYTHON)" sh scripts/unit_engines.sh

# Index vector options of each part. The index bench sets its engine to six
# channels itself, so the four-channel part takes the six-channel vectors.
UNITS_INDEX_smr6f = --seed 2 --channels 6 --mended
UNITS_INDEX_smr6-mend = --seed 2 --channels 6 --mended
UNITS_INDEX_smr-mend = --seed 2 --channels 6 --mended

.PHONY: unit-engines unit-engines-bad
.PHONY: unit-engines-smr6f unit-engines-smr6-mend unit-engines-smr-mend
.PHONY: unit-engines-smr6f-bad unit-engines-smr6-mend-bad unit-engines-smr-mend-bad

unit-engines: unit-engines-smr-mend unit-engines-smr6-mend unit-engines-smr6f
unit-engines-bad: unit-engines-smr-mend-bad unit-engines-smr6-mend-bad unit-engines-smr6f-bad

# The locked loop and index benches on each part's sources, which carry the
# mends' bench patch, against the part's vectors. The vectors must equal the
# generators' output.
unit-engines-smr6f: $(SMR6F_SRC)/applied
	$(UNIT_ENGINES) --name $@ --channels 6 --index-options "$(UNITS_INDEX_smr6f)" --src $(SMR6F_SRC) \
	  --cases tests/cases/smr6f --work $(UNITS_BUILD)/smr6f
unit-engines-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(UNIT_ENGINES) --name $@ --channels 6 --index-options "$(UNITS_INDEX_smr6-mend)" --src $(SMR6_MEND_SRC) \
	  --cases tests/cases/smr6_mend --work $(UNITS_BUILD)/smr6-mend
unit-engines-smr-mend: $(SMR_MEND_SRC)/applied
	$(UNIT_ENGINES) --name $@ --channels 4 --index-options "$(UNITS_INDEX_smr-mend)" --src $(SMR_MEND_SRC) \
	  --cases tests/cases/smr_mend --work $(UNITS_BUILD)/smr-mend

# Bad inputs. Each part's sources with the engine mends taken out (the
# releases before them) must fail on a source dump late behind a held dump
# and in the index bench, and the fast grade's with release 1.5's engine
# mends in their place must fail on a source behind its held dump across an
# smp_clk stop. A copy of the vectors with a released loop file must fail
# the comparison with the generator before any bench runs.
# The mend of enable pulses lies on the engine mends, so it comes out first.
UNITS_MENDS = mends/02-enable-records.patch mends/01-engine-mends.patch
UNITS_RELEASE_15 = smr6f/release-1.5/02-engine-mends.patch
UNITS_LATE = loop case source_late FAIL, fade_switch_cycles (2[89]|3[0-9])
UNITS_STOP = loop case behind_stop FAIL, fade_switch_cycles (29|3[0-9])
UNITS_RELEASED = differ from the generator.s: loop_aiding_stim.hex$$

unit-engines-smr6f-bad: $(SMR6F_SRC)/applied
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr6f --channels 6 --index-options "$(UNITS_INDEX_smr6f)" \
	  --src $(SMR6F_SRC) --without "$(UNITS_MENDS)" --cases tests/cases/smr6f \
	  --work $(UNITS_BUILD)/smr6f-bad/unmended,unit-engines-smr6f,$(UNITS_BUILD)/smr6f-bad/unmended.log,$(UNITS_LATE))
	@grep -q 'index bench FAIL' $(UNITS_BUILD)/smr6f-bad/unmended.log \
	  || { echo "unit-engines-smr6f-bad: the index bench passed on the unmended sources"; exit 1; }
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr6f --channels 6 --index-options "$(UNITS_INDEX_smr6f)" \
	  --src $(SMR6F_SRC) --without "$(UNITS_MENDS)" --with $(UNITS_RELEASE_15) --cases tests/cases/smr6f \
	  --work $(UNITS_BUILD)/smr6f-bad/release-1.5,unit-engines-smr6f,$(UNITS_BUILD)/smr6f-bad/release-1.5.log,$(UNITS_STOP))
	@rm -rf $(UNITS_BUILD)/smr6f-bad/cases-released
	@mkdir -p $(UNITS_BUILD)/smr6f-bad/cases-released
	cp tests/cases/smr6f/*.hex $(UNITS_BUILD)/smr6f-bad/cases-released/
	cp tests/cases/smr6/loop_aiding_stim.hex $(UNITS_BUILD)/smr6f-bad/cases-released/
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr6f --channels 6 --index-options "$(UNITS_INDEX_smr6f)" \
	  --src $(SMR6F_SRC) --cases $(UNITS_BUILD)/smr6f-bad/cases-released \
	  --work $(UNITS_BUILD)/smr6f-bad/released,unit-engines-smr6f,$(UNITS_BUILD)/smr6f-bad/released.log,$(UNITS_RELEASED))
	@echo "unit-engines-smr6f-bad: PASS, the check failed on all three bad inputs"

unit-engines-smr6-mend-bad: $(SMR6_MEND_SRC)/applied
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr6-mend --channels 6 --index-options "$(UNITS_INDEX_smr6-mend)" \
	  --src $(SMR6_MEND_SRC) --without "$(UNITS_MENDS)" --cases tests/cases/smr6_mend \
	  --work $(UNITS_BUILD)/smr6-mend-bad/unmended,unit-engines-smr6-mend,$(UNITS_BUILD)/smr6-mend-bad/unmended.log,$(UNITS_LATE))
	@grep -q 'index bench FAIL' $(UNITS_BUILD)/smr6-mend-bad/unmended.log \
	  || { echo "unit-engines-smr6-mend-bad: the index bench passed on the unmended sources"; exit 1; }
	@rm -rf $(UNITS_BUILD)/smr6-mend-bad/cases-released
	@mkdir -p $(UNITS_BUILD)/smr6-mend-bad/cases-released
	cp tests/cases/smr6_mend/*.hex $(UNITS_BUILD)/smr6-mend-bad/cases-released/
	cp tests/cases/smr6/loop_aiding_stim.hex $(UNITS_BUILD)/smr6-mend-bad/cases-released/
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr6-mend --channels 6 --index-options "$(UNITS_INDEX_smr6-mend)" \
	  --src $(SMR6_MEND_SRC) --cases $(UNITS_BUILD)/smr6-mend-bad/cases-released \
	  --work $(UNITS_BUILD)/smr6-mend-bad/released,unit-engines-smr6-mend,$(UNITS_BUILD)/smr6-mend-bad/released.log,$(UNITS_RELEASED))
	@echo "unit-engines-smr6-mend-bad: PASS, the check failed on both bad inputs"

unit-engines-smr-mend-bad: $(SMR_MEND_SRC)/applied
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr-mend --channels 4 --index-options "$(UNITS_INDEX_smr-mend)" \
	  --src $(SMR_MEND_SRC) --without "$(UNITS_MENDS)" --cases tests/cases/smr_mend \
	  --work $(UNITS_BUILD)/smr-mend-bad/unmended,unit-engines-smr-mend,$(UNITS_BUILD)/smr-mend-bad/unmended.log,$(UNITS_LATE))
	@grep -q 'index bench FAIL' $(UNITS_BUILD)/smr-mend-bad/unmended.log \
	  || { echo "unit-engines-smr-mend-bad: the index bench passed on the unmended sources"; exit 1; }
	@rm -rf $(UNITS_BUILD)/smr-mend-bad/cases-released
	@mkdir -p $(UNITS_BUILD)/smr-mend-bad/cases-released
	cp tests/cases/smr_mend/*.hex $(UNITS_BUILD)/smr-mend-bad/cases-released/
	cp tests/cases/loop_aiding_stim.hex $(UNITS_BUILD)/smr-mend-bad/cases-released/
	$(call must_fail,$(UNIT_ENGINES) --name unit-engines-smr-mend --channels 4 --index-options "$(UNITS_INDEX_smr-mend)" \
	  --src $(SMR_MEND_SRC) --cases $(UNITS_BUILD)/smr-mend-bad/cases-released \
	  --work $(UNITS_BUILD)/smr-mend-bad/released,unit-engines-smr-mend,$(UNITS_BUILD)/smr-mend-bad/released.log,$(UNITS_RELEASED))
	@echo "unit-engines-smr-mend-bad: PASS, the check failed on both bad inputs"

# The correlator's dump notice against both dump rules, on each part's
# sources, with four bad copies of the engine that must each fail
.PHONY: corr-soon
corr-soon: $(SMR_MEND_SRC)/applied $(SMR6_MEND_SRC)/applied $(SMR6F_SRC)/applied
	SIM_VERILATE="$(SIM_VERILATE)" sh scripts/corr_soon.sh --work $(UNITS_BUILD)/corr-soon --bad $(SMR_MEND_SRC) $(SMR6_MEND_SRC) $(SMR6F_SRC)
