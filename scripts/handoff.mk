# Pad list of the routed chip

PAD_BUILD ?= build/padlist
PAD_DEF ?= $(CHIP_BUILD)/4_route.def
PAD_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PAD_LIST = $(PYTHON) scripts/pad_list.py --lefs $(PAD_LEFS) --interface doc/interface.rst

.PHONY: pad-list pad-list-bad

# check the pad ring, then write the list
pad-list:
	$(PAD_LIST) --def $(PAD_DEF) --out doc/pad_list.rst

# Each bad copy of the DEF has two pads in each other's places: a core
# supply and a sample pad on the west side, then the sample clock and SCK
# across the die. Both copies must fail.
pad-list-bad:
	@mkdir -p $(PAD_BUILD)
	$(PAD_LIST) --def $(PAD_DEF) --swap u_pad_vdd_west u_pad_smp_l1_q_1 --swapped-def $(PAD_BUILD)/bad_swap.def
	$(call must_fail,$(PAD_LIST) --def $(PAD_BUILD)/bad_swap.def,pad-list,$(PAD_BUILD)/bad_swap.log,^pad-list: FAIL west side position [0-9]+: VDD between)
	$(PAD_LIST) --def $(PAD_DEF) --swap u_pad_smp_clk u_pad_spi_sck --swapped-def $(PAD_BUILD)/bad_side.def
	$(call must_fail,$(PAD_LIST) --def $(PAD_BUILD)/bad_side.def,pad-list,$(PAD_BUILD)/bad_side.log,^pad-list: FAIL smp_clk on the east side)
