# Index engine floor bench of the current parts

INDEX_FLOOR_BUILD ?= build/index-floor
INDEX_FLOOR = SIM_VERILATE="$(SIM_VERILATE)" sh scripts/index_floor.sh

.PHONY: index-floor index-floor-smr6f index-floor-smr-mend index-floor-smr6-mend index-floor-bad

index-floor: index-floor-smr-mend index-floor-smr6-mend index-floor-smr6f

# The bench runs on each part's index engine at the test-window floor, with
# the loop engine's free cycles, enable pulses during result passes and enable
# pulses that meet a record of their band-channel in the engine.
index-floor-smr6f: $(SMR6F_SRC)/applied
	$(INDEX_FLOOR) --name $@ --channels 6 --src $(SMR6F_SRC) --work $(INDEX_FLOOR_BUILD)/smr6f
index-floor-smr6-mend: $(SMR6_MEND_SRC)/applied
	$(INDEX_FLOOR) --name $@ --channels 6 --src $(SMR6_MEND_SRC) --work $(INDEX_FLOOR_BUILD)/smr6-mend
index-floor-smr-mend: $(SMR_MEND_SRC)/applied
	$(INDEX_FLOOR) --name $@ --channels 4 --src $(SMR_MEND_SRC) --work $(INDEX_FLOOR_BUILD)/smr-mend

# Bad inputs. The fast grade's engine with release 1.5's mends in place of
# the mends common to every part, and the mended engine with a queue of 4
# records, must each lose records at the floor. The mend of enable pulses
# lies on the engine mends, so it comes out first.
INDEX_FLOOR_MENDS = mends/02-enable-records.patch mends/01-engine-mends.patch
INDEX_FLOOR_RELEASE_15 = smr6f/release-1.5/02-engine-mends.patch
INDEX_FLOOR_LOST = check records: [0-9]+ sent, [0-9]+ summed, [1-9][0-9]* lost to a full queue: FAIL

# Each part's engine without the mend of enable pulses must give windows
# after the pulses that differ from the bench's reference.
INDEX_FLOOR_ENABLES = mends/02-enable-records.patch
INDEX_FLOOR_UNLIKE = check windows after pulses: [0-9]+ pulses, [0-9]+ windows after them, [1-9][0-9]* unlike the reference

index-floor-bad: $(SMR6F_SRC)/applied $(SMR6_MEND_SRC)/applied $(SMR_MEND_SRC)/applied
	$(call must_fail,$(INDEX_FLOOR) --name index-floor-smr6f --channels 6 --src $(SMR6F_SRC) \
	  --set floor --without "$(INDEX_FLOOR_MENDS)" --with $(INDEX_FLOOR_RELEASE_15) --work $(INDEX_FLOOR_BUILD)/bad/release-1.5,index-floor-smr6f,$(INDEX_FLOOR_BUILD)/bad/release-1.5.log,$(INDEX_FLOOR_LOST))
	$(call must_fail,$(INDEX_FLOOR) --name index-floor-smr6f --channels 6 --src $(SMR6F_SRC) \
	  --set floor --queue-depth 4 --work $(INDEX_FLOOR_BUILD)/bad/queue-4,index-floor-smr6f,$(INDEX_FLOOR_BUILD)/bad/queue-4.log,$(INDEX_FLOOR_LOST))
	$(call must_fail,$(INDEX_FLOOR) --name index-floor-smr-mend --channels 4 --src $(SMR_MEND_SRC) --set enable \
	  --without $(INDEX_FLOOR_ENABLES) --work $(INDEX_FLOOR_BUILD)/bad/smr-mend-enables,index-floor-smr-mend,$(INDEX_FLOOR_BUILD)/bad/smr-mend-enables.log,$(INDEX_FLOOR_UNLIKE))
	$(call must_fail,$(INDEX_FLOOR) --name index-floor-smr6-mend --channels 6 --src $(SMR6_MEND_SRC) --set enable \
	  --without $(INDEX_FLOOR_ENABLES) --work $(INDEX_FLOOR_BUILD)/bad/smr6-mend-enables,index-floor-smr6-mend,$(INDEX_FLOOR_BUILD)/bad/smr6-mend-enables.log,$(INDEX_FLOOR_UNLIKE))
	$(call must_fail,$(INDEX_FLOOR) --name index-floor-smr6f --channels 6 --src $(SMR6F_SRC) --set enable \
	  --without $(INDEX_FLOOR_ENABLES) --work $(INDEX_FLOOR_BUILD)/bad/smr6f-enables,index-floor-smr6f,$(INDEX_FLOOR_BUILD)/bad/smr6f-enables.log,$(INDEX_FLOOR_UNLIKE))
	@echo "index-floor-bad: PASS, the bench failed on all five bad inputs"
