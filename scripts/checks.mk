# Project checks beside the sign-off command

OWN_BUILD ?= build/own
comma := ,
CHECK_SETTINGS ?= flow/smr_core/settings.tcl
CHECK_SIZE ?= flow/size.tcl
SIGNOFF_CORE ?= $(SIGNOFF_BUILD)/smr_core
SIGNOFF_CHIP ?= $(SIGNOFF_BUILD)/smr_chip

# Cell names of the part's two levels, its own settings, read after the
# core's, and the name pattern of its spare cells. Without a pattern the
# chain checks hold every scan flip-flop to a chain and judge no other
# flip-flop, and the starting utilization counts no spare cell.
CHECK_CORE_TOP ?= smr_core
CHECK_CHIP_TOP ?= smr_chip
CHECK_PART_SETTINGS ?=
CHECK_SPARES ?=
SETTINGS_ENV = PART_SETTINGS=$(CHECK_PART_SETTINGS)
SPARES_OPTION = $(if $(CHECK_SPARES),--spares '$(CHECK_SPARES)')
IO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: own-checks own-checks-bad
.PHONY: scan-shift scan-balance keepout-check utilization-check chip-layers skew-check flat-timing flat-sim
.PHONY: scan-shift-bad scan-balance-bad keepout-check-bad utilization-check-bad chip-layers-bad skew-check-bad flat-timing-bad flat-sim-bad

OWN_CHECKS = scan-shift scan-balance keepout-check utilization-check chip-layers skew-check flat-timing flat-sim pad-list
# A failing check with a row "<key>-<check>" in signoff/pending is a listed
# miss: it is printed as open with its row, and the step ends open, as the
# sign-off does with its own pending rows. The key is the core's cell name,
# or the core configuration's name where releases share a cell name.
OWN_PENDING_KEY ?= $(CHECK_CORE_TOP)
own-checks:
	@failed=; opened=; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { \
	    if grep -q "^$(OWN_PENDING_KEY)-$$check " signoff/pending; then opened="$$opened $$check"; \
	      grep "^$(OWN_PENDING_KEY)-$$check " signoff/pending | sed 's/^/own-checks: open: /'; \
	    else failed="$$failed $$check"; fi; }; done; \
	  if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	  if [ -n "$$opened" ]; then echo "own-checks: OPEN$$opened"; else echo "own-checks: PASS"; fi

own-checks-bad:
	@failed=; for check in $(addsuffix -bad,$(OWN_CHECKS)); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL$$failed"; exit 1; fi; echo "own-checks-bad: PASS, every check failed on its bad input"

# Run a check on its bad input, where it must end with its own FAIL line
# and print the fault that was put in, so that a check stopped by a broken
# input, or failing only for another reason, does not count: $(1) the
# command, $(2) the check's name, $(3) its log, $(4) the fault's pattern.
define must_fail
	@mkdir -p $(dir $(3))
	@if $(1) > $(3) 2>&1; then cat $(3); echo "$(2): the bad input passed"; exit 1; fi; \
	  cat $(3); grep -q '^$(2): FAIL' $(3) || { echo "$(2): the bad input stopped the check before its verdict"; exit 1; }; \
	  grep -Eq '$(4)' $(3) || { echo "$(2): the check failed without reporting the fault of the bad input"; exit 1; }
endef

# scan shift through every chain, from the pads of the routed chip
SCAN_NETLIST ?= $(SIGNOFF_CORE)/layout/final.v
SCAN_CHIP_NETLIST ?= $(SIGNOFF_CHIP)/layout/final.v
SCAN_CHAINS ?= $(CORE_BUILD)/scan_chains.tsv
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chip $(SCAN_CHIP_NETLIST) --chains $(SCAN_CHAINS) \
  --core-top $(CHECK_CORE_TOP) --chip-top $(CHECK_CHIP_TOP) $(SPARES_OPTION) --simulator "$(SIM_NETLIST)"
scan-shift:
	$(SCAN_SHIFT) --work $(OWN_BUILD)/scan-shift
scan-shift-bad:
	$(call must_fail,$(SCAN_SHIFT) --work $(OWN_BUILD)/bad/scan-shift-cut --break cut,scan-shift,$(OWN_BUILD)/bad/scan-shift-cut.log,^scan-shift: chain 1: [0-9]+ bits compared$(comma) [1-9])
	$(call must_fail,$(SCAN_SHIFT) --work $(OWN_BUILD)/bad/scan-shift-swap --break swap,scan-shift,$(OWN_BUILD)/bad/scan-shift-swap.log,^scan-shift: chain 1: [0-9]+ bits compared$(comma) [1-9])
	$(call must_fail,$(SCAN_SHIFT) --work $(OWN_BUILD)/bad/scan-shift-unknown --break unknown --timeout 1800,scan-shift,$(OWN_BUILD)/bad/scan-shift-unknown.log,^scan-shift: chain 1: .* [1-9][0-9]* of them X)

# chains traced through the stitched and routed DEF
SCAN_DEF ?= $(CORE_BUILD)/5_2_eco.def
SCAN_BALANCE = $(SETTINGS_ENV) $(PYTHON) scripts/scan_balance.py --settings $(CHECK_SETTINGS) --def $(SCAN_DEF) --chains $(SCAN_CHAINS) \
  $(SPARES_OPTION)
scan-balance:
	$(SCAN_BALANCE)
scan-balance-bad:
	$(call must_fail,$(SCAN_BALANCE) --break cut,scan-balance,$(OWN_BUILD)/bad/scan-balance-cut.log,^FAIL  scan chain 1: .* broken)
# with spares named, one renamed spare flip-flop must fail the chain rule
ifneq ($(CHECK_SPARES),)
	$(call must_fail,$(SCAN_BALANCE) --break spare,scan-balance,$(OWN_BUILD)/bad/scan-balance-spare.log,^FAIL  flip-flops off the chains: .* and 1 not named as spares)
endif

# south-west keep-out at both levels
KEEPOUT_CORE_DEF ?= $(CORE_BUILD)/5_2_eco.def
KEEPOUT_CORE_LEF ?= $(CORE_BUILD)/views/$(CHECK_CORE_TOP).lef
KEEPOUT_CHIP_DEF ?= $(CHIP_BUILD)/4_route.def
KEEPOUT = $(SETTINGS_ENV) $(PYTHON) scripts/keepout_check.py --settings $(CHECK_SETTINGS) --core-def $(KEEPOUT_CORE_DEF) \
  --core-lef $(KEEPOUT_CORE_LEF) --core-cell $(CHECK_CORE_TOP) --chip-def $(KEEPOUT_CHIP_DEF) --chip-lefs $(IO_LEFS)
keepout-check:
	$(KEEPOUT)
keepout-check-bad:
	$(call must_fail,$(KEEPOUT) --break cell,keepout-check,$(OWN_BUILD)/bad/keepout-cell.log,^keepout-check: FAIL .*core instances in the square)
	$(call must_fail,$(KEEPOUT) --break wire,keepout-check,$(OWN_BUILD)/bad/keepout-wire.log,^keepout-check: FAIL .*core signal wire pieces in the square)
	$(call must_fail,$(KEEPOUT) --break chip-cell,keepout-check,$(OWN_BUILD)/bad/keepout-chip-cell.log,^keepout-check: FAIL .*chip instances in the square)
	$(call must_fail,$(KEEPOUT) --break chip-wire,keepout-check,$(OWN_BUILD)/bad/keepout-chip-wire.log,^keepout-check: FAIL .*chip signal wire pieces in the square)

# starting utilization against the target, placed and routed figures; named
# spare cells count at the start too
UTILIZATION_START ?= $(CORE_BUILD)
UTILIZATION = $(SETTINGS_ENV) $(PYTHON) scripts/utilization_check.py --settings $(CHECK_SETTINGS) --size $(CHECK_SIZE) \
  --floorplan $(UTILIZATION_START)/1_floorplan.def --placed $(UTILIZATION_START)/3_place.def --routed $(CORE_BUILD)/5_2_eco.def \
  $(SPARES_OPTION)
utilization-check:
	$(UTILIZATION)
utilization-check-bad:
	$(call must_fail,$(UTILIZATION) --break smaller-core,utilization-check,$(OWN_BUILD)/bad/utilization.log,^utilization-check: FAIL .*starting utilization .* is outside)

# signal wires of the routed chip, pad nets included, on Metal1 to Metal5
CHIP_LAYERS = $(PYTHON) scripts/check_floorplan.py --settings $(CHECK_SETTINGS) --chip-routed $(CHIP_BUILD)/4_route.def
chip-layers:
	$(CHIP_LAYERS)
chip-layers-bad:
	$(call must_fail,$(CHIP_LAYERS) --break-top-metal,chip-layers,$(OWN_BUILD)/bad/chip-layers.log,^FAIL  chip signal layers: .* on TopMetal1)

# corners of the timing checks, and their names in the sign-off command
TIMING_CORNERS ?= slow fast
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_fast = fast_1p32V_m40C
IO_LIB_slow = $(IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_fast = $(IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# The bad input of both timing checks is the core's SPEF with the clock net
# of one SRAM made 1,000 times heavier, which delays that macro's clock.
BAD_NET ?= u_history_l1_u_macro_clock_net
BAD_FACTOR ?= 1000

# clock skew at the core's flip-flops and the SRAM clock lead, one session a corner
SKEW_NETLIST ?= $(SIGNOFF_CORE)/layout/final.v
SKEW_SPEF_slow ?= $(SIGNOFF_CORE)/parasitics/$(CORNER_NAME_slow).spef
SKEW_SPEF_fast ?= $(SIGNOFF_CORE)/parasitics/$(CORNER_NAME_fast).spef
SKEW_SDC ?= flow/sdc/smr_core.sdc

# one skew session: $(1) corner
define skew_session
$(SETTINGS_ENV) SKEW_SETTINGS=$(CHECK_SETTINGS) SKEW_DESIGN=$(CHECK_CORE_TOP) SKEW_NETLIST=$(SKEW_NETLIST) SKEW_SPEF=$(SKEW_SPEF_$(1)) \
  SKEW_SDC=$(SKEW_SDC) SKEW_CORNER=$(1) SKEW_OUT=$(OWN_BUILD)/skew/$(1) SKEW_THREADS=$(THREADS) \
  $(PNR) scripts/skew_check.tcl > $(OWN_BUILD)/skew/$(1).log 2>&1 || failed="$$failed $(1)"; \
  grep '^skew-check:' $(OWN_BUILD)/skew/$(1).log || tail -n 5 $(OWN_BUILD)/skew/$(1).log;
endef

skew-check:
	@mkdir -p $(OWN_BUILD)/skew
	@failed=; $(foreach corner,$(TIMING_CORNERS),$(call skew_session,$(corner))) \
	  if [ -n "$$failed" ]; then echo "skew-check: FAIL at$$failed"; exit 1; fi; echo "skew-check: PASS"

skew-check-bad:
	@mkdir -p $(OWN_BUILD)/bad
	$(foreach corner,$(TIMING_CORNERS),$(PYTHON) scripts/spef_scale.py $(SKEW_SPEF_$(corner)) $(OWN_BUILD)/bad/core_$(corner).spef --net $(BAD_NET) --factor $(BAD_FACTOR) &&) true
	$(call must_fail,$(MAKE) --no-print-directory skew-check OWN_BUILD=$(OWN_BUILD)/bad \
	  $(foreach corner,$(TIMING_CORNERS),SKEW_SPEF_$(corner)=$(OWN_BUILD)/bad/core_$(corner).spef),skew-check,$(OWN_BUILD)/bad/skew.log,^skew-check: FAIL at slow: .*u_history_l1.u_macro/A_CLK lead (-|0\.[0-7]))

# flat timing of the chip with the core inside, every mode and corner
FLAT_MODES ?= func bist shift capture
FLAT_CORE_NETLIST ?= $(SIGNOFF_CORE)/layout/final.v
FLAT_CHIP_NETLIST ?= $(SIGNOFF_CHIP)/layout/final.v
FLAT_CORE_SPEF_slow ?= $(SIGNOFF_CORE)/parasitics/$(CORNER_NAME_slow).spef
FLAT_CORE_SPEF_fast ?= $(SIGNOFF_CORE)/parasitics/$(CORNER_NAME_fast).spef
FLAT_CHIP_SPEF_slow ?= $(CHIP_BUILD)/views/$(CHECK_CHIP_TOP).spef $(SIGNOFF_CHIP)/parasitics/$(CORNER_NAME_slow).spef
FLAT_CHIP_SPEF_fast ?= $(CHIP_BUILD)/views/$(CHECK_CHIP_TOP).spef $(SIGNOFF_CHIP)/parasitics/$(CORNER_NAME_fast).spef
FLAT_SDC_func ?= flow/sdc/smr_chip.sdc
FLAT_SDC_bist ?= flow/sdc/smr_chip_bist.sdc
FLAT_SDC_shift ?= flow/sdc/smr_chip_shift.sdc flow/sdc/smr_chip_shift_flat.sdc
FLAT_SDC_capture ?= flow/sdc/smr_chip_capture.sdc flow/sdc/smr_chip_shift_flat.sdc
FLAT_CORE_SDC_func ?= flow/sdc/smr_core.sdc
FLAT_CORE_SDC_bist ?= flow/sdc/smr_core_bist.sdc
FLAT_CORE_SDC_shift ?= flow/sdc/smr_core_shift.sdc
FLAT_CORE_SDC_capture ?= flow/sdc/smr_core_capture.sdc

# one flat session: $(1) mode, $(2) corner
define flat_session
$(SETTINGS_ENV) FLAT_SETTINGS=$(CHECK_SETTINGS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_IO_LIB=$(IO_LIB_$(2)) \
  FLAT_CHIP_DESIGN=$(CHECK_CHIP_TOP) FLAT_CORE_DESIGN=$(CHECK_CORE_TOP) \
  FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) FLAT_CORE_SPEF=$(FLAT_CORE_SPEF_$(2)) \
  FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) FLAT_CHIP_SPEF="$(FLAT_CHIP_SPEF_$(2))" \
  FLAT_SDC="$(FLAT_SDC_$(1))" FLAT_CORE_SDC="$(FLAT_CORE_SDC_$(1))" FLAT_OUT=$(OWN_BUILD)/flat/$(1)_$(2) FLAT_THREADS=$(THREADS) \
  $(PNR) scripts/flat_timing.tcl > $(OWN_BUILD)/flat/$(1)_$(2).log 2>&1 || failed="$$failed $(1)/$(2)"; \
  grep '^flat-timing:' $(OWN_BUILD)/flat/$(1)_$(2).log || tail -n 5 $(OWN_BUILD)/flat/$(1)_$(2).log;
endef

flat-timing:
	@mkdir -p $(OWN_BUILD)/flat
	@failed=; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	  if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; echo "flat-timing: PASS"

flat-timing-bad:
	@mkdir -p $(OWN_BUILD)/bad
	$(foreach corner,$(TIMING_CORNERS),$(PYTHON) scripts/spef_scale.py $(FLAT_CORE_SPEF_$(corner)) $(OWN_BUILD)/bad/flat_core_$(corner).spef --net $(BAD_NET) --factor $(BAD_FACTOR) &&) true
	$(call must_fail,$(MAKE) --no-print-directory flat-timing OWN_BUILD=$(OWN_BUILD)/bad \
	  $(foreach corner,$(TIMING_CORNERS),FLAT_CORE_SPEF_$(corner)=$(OWN_BUILD)/bad/flat_core_$(corner).spef),flat-timing,$(OWN_BUILD)/bad/flat.log,^flat-timing: FAIL .*hold WNS -)

# chip testbench on the flat routed chip: the MBIST run and one receiver run
FLAT_SIM_TESTS ?= mbist index
FLAT_SIM_DESIGN ?= design.json
FLAT_SIM_CELLS ?= tb/cells
FLAT_SIM = $(PYTHON) scripts/flat_sim.py --core-netlist $(FLAT_CORE_NETLIST) --chip-netlist $(FLAT_CHIP_NETLIST) \
  --core-top $(CHECK_CORE_TOP) --chip-top $(CHECK_CHIP_TOP) --design $(FLAT_SIM_DESIGN) --own-cells $(FLAT_SIM_CELLS) \
  --simulator "$(SIM_NETLIST)"
flat-sim:
	$(FLAT_SIM) --tests $(FLAT_SIM_TESTS) --work $(OWN_BUILD)/flat-sim
flat-sim-bad:
	$(call must_fail,$(FLAT_SIM) --tests mbist --break bist-enable --work $(OWN_BUILD)/bad/flat-sim-bist,flat-sim,$(OWN_BUILD)/bad/flat-sim-bist.log,^flat-sim: mbist: FAIL .*bist_fail low)
	$(call must_fail,$(FLAT_SIM) --tests index --break sample-input --work $(OWN_BUILD)/bad/flat-sim-sample,flat-sim,$(OWN_BUILD)/bad/flat-sim-sample.log,^flat-sim: index: FAIL .*as the model)

# clock and reset pins in test mode, on the routed netlist of each level
.PHONY: test-mode-check test-mode-check-bad
OWN_CHECKS += test-mode-check
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TEST_MODE_CORE_NETLIST ?= $(CORE_BUILD)/5_2_eco.v
TEST_MODE_CHIP_NETLIST ?= $(CHIP_BUILD)/views/$(CHECK_CHIP_TOP).v
TEST_MODE_CORE = $(PYTHON) scripts/test_mode_check.py --netlist $(TEST_MODE_CORE_NETLIST) --top $(CHECK_CORE_TOP) \
  --liberty $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,512x32 256x64 64x64,--liberty $(SRAM_LIBS)/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
# The bond pads have no Liberty. Each only joins a port to its pad cell.
TEST_MODE_CHIP = $(PYTHON) scripts/test_mode_check.py --netlist $(TEST_MODE_CHIP_NETLIST) --top $(CHECK_CHIP_TOP) \
  --liberty $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib --liberty $(IO_LIB_slow) \
  --black-box $(CHECK_CORE_TOP):clk_core=clock,rst_n=reset,test_mode=mode --passive 'bondpad_*'
test-mode-check:
	@failed=; $(TEST_MODE_CORE) || failed="$$failed $(CHECK_CORE_TOP)"; $(TEST_MODE_CHIP) || failed="$$failed $(CHECK_CHIP_TOP)"; \
	  if [ -n "$$failed" ]; then echo "test-mode-check: FAIL in$$failed"; exit 1; fi; echo "test-mode-check: PASS at both levels"
test-mode-check-bad:
	$(call must_fail,$(TEST_MODE_CORE) --break reset --work $(OWN_BUILD)/bad/test-mode-check,test-mode-check,$(OWN_BUILD)/bad/test-mode-check.log,^test-mode-check:   reset .*/RESET_B .*driven by register)

# four-state reset check of a part's sources, and its bad input, which must
# fail on irq
.PHONY: reset-x-check reset-x-check-bad
RESET_X_DESIGN ?= design.json
RESET_X_SRC ?= .
RESET_X = SIM="$(SIM)" RESET_X_OUT=$(OWN_BUILD)/reset-x scripts/reset_x_check.sh --design $(RESET_X_DESIGN) --src $(RESET_X_SRC)
reset-x-check:
	$(RESET_X)
reset-x-check-bad:
	$(RESET_X) --bad

# The own checks on the layouts of the six-channel part, with its cell names,
# settings, size, spare cells, capture constraints, bench and pad list, and
# the four-state reset check of its sources. The flat simulation adds the
# registers run, which reads every set-up word of channels 4 and 5. The
# mbist and index runs use channels 0 and 1 alone, and pass on a
# four-channel netlist.
SMR6_OWN_BUILD ?= build/own-smr6
SMR6_OWN_VARS = CORE_BUILD=$(SMR6_CORE_BUILD) CHIP_BUILD=$(SMR6_CHIP_BUILD) \
  SIGNOFF_CORE=$(SIGNOFF_BUILD)/smr6_core SIGNOFF_CHIP=$(SIGNOFF_BUILD)/smr6_chip \
  CHECK_CORE_TOP=smr6_core CHECK_CHIP_TOP=smr6_chip CHECK_PART_SETTINGS=flow/smr6/core.tcl CHECK_SIZE=flow/smr6/size.tcl \
  CHECK_SPARES='spare_*' UTILIZATION_START=$(SMR6_CORE_BUILD) \
  FLAT_SDC_capture="flow/sdc/smr6_chip_capture.sdc flow/sdc/smr_chip_shift_flat.sdc" FLAT_CORE_SDC_capture=flow/sdc/smr6_core_capture.sdc \
  FLAT_SIM_DESIGN=designs/smr6_chip.json FLAT_SIM_CELLS=$(SMR6_SRC)/tb/cells FLAT_SIM_TESTS="mbist index registers" \
  RESET_X_DESIGN=designs/smr6_chip.json RESET_X_SRC=$(SMR6_SRC) \
  $(SMR6_PAD_VARS) OWN_CHECKS="$(OWN_CHECKS) reset-x-check"
.PHONY: own-checks-smr6 own-checks-smr6-bad
own-checks-smr6: $(SMR6_SRC)/applied
	@$(MAKE) --no-print-directory $(SMR6_OWN_VARS) OWN_BUILD=$(SMR6_OWN_BUILD) PAD_BUILD=$(SMR6_OWN_BUILD)/padlist own-checks
own-checks-smr6-bad: $(SMR6_SRC)/applied
	@$(MAKE) --no-print-directory $(SMR6_OWN_VARS) OWN_BUILD=$(SMR6_OWN_BUILD)-bad PAD_BUILD=$(SMR6_OWN_BUILD)-bad/padlist own-checks-bad
