# Pad list of the routed chip

PAD_BUILD ?= build/padlist
PAD_DEF ?= $(CHIP_BUILD)/4_route.def
PAD_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PAD_INTERFACE ?= doc/interface.rst
PAD_OUT ?= doc/pad_list.rst
PAD_TITLE ?= Jamnagar-SMR pad list
PAD_TARGET ?= pad-list
PAD_CHECK = $(PYTHON) scripts/pad_list.py --lefs $(PAD_LEFS)
PAD_LIST = $(PAD_CHECK) --interface $(PAD_INTERFACE)

.PHONY: pad-list pad-list-bad pad-list-smr6

# check the pad ring, then write the list
pad-list:
	$(PAD_LIST) --def $(PAD_DEF) --out $(PAD_OUT) --title "$(PAD_TITLE)" --target $(PAD_TARGET)

# The six-channel part's list, from its routed chip, in a page of its own.
# Its pads keep the order and sides of the four-channel part.
SMR6_PAD_VARS = PAD_OUT=doc/pad_list_smr6.rst PAD_TITLE="Jamnagar-SMR six-channel pad list" PAD_TARGET=pad-list-smr6
pad-list-smr6:
	@$(MAKE) --no-print-directory CHIP_BUILD=$(SMR6_CHIP_BUILD) $(SMR6_PAD_VARS) pad-list

# Each bad copy of the DEF has two pads in each other's places: a core
# supply and a sample pad on the west side, then the sample clock and SCK
# across the die. The bad copy of the interface starts the west side at a
# corner that is not on it. The last pair lacks test_spare in both the DEF
# and the interface, so that only the package's 56 pins tell. All four must
# fail.
pad-list-bad:
	@mkdir -p $(PAD_BUILD)
	$(PAD_LIST) --def $(PAD_DEF) --swap u_pad_vdd_west u_pad_smp_l1_q_1 --swapped-def $(PAD_BUILD)/bad_swap.def
	$(call must_fail,$(PAD_LIST) --def $(PAD_BUILD)/bad_swap.def,pad-list,$(PAD_BUILD)/bad_swap.log,^pad-list: FAIL west side position [0-9]+: VDD between)
	$(PAD_LIST) --def $(PAD_DEF) --swap u_pad_smp_clk u_pad_spi_sck --swapped-def $(PAD_BUILD)/bad_side.def
	$(call must_fail,$(PAD_LIST) --def $(PAD_BUILD)/bad_side.def,pad-list,$(PAD_BUILD)/bad_side.log,^pad-list: FAIL smp_clk on the east side)
	sed '0,/^     - south-west$$/s//     - north-east/' $(PAD_INTERFACE) > $(PAD_BUILD)/bad_order.rst
	@cmp -s $(PAD_INTERFACE) $(PAD_BUILD)/bad_order.rst && { echo "pad-list: no starting corner to change in $(PAD_INTERFACE)"; exit 1; } || true
	$(call must_fail,$(PAD_CHECK) --interface $(PAD_BUILD)/bad_order.rst --def $(PAD_DEF),pad-list,$(PAD_BUILD)/bad_order.log,^pad-list: FAIL unparsed pad order row .*: west \| north-east \|)
	sed -e '/^    - \(IO_BOND_\)\?u_pad_test_spare /d' -e 's/( u_pad_test_spare \(pad\|p2c\) ) //; s/( IO_BOND_u_pad_test_spare pad ) //' $(PAD_DEF) > $(PAD_BUILD)/bad_short.def
	sed -e '/^   \* - ``test_spare``$$/,+4d' -e 's/``test_spare``, //' $(PAD_INTERFACE) > $(PAD_BUILD)/bad_short.rst
	$(call must_fail,$(PAD_CHECK) --interface $(PAD_BUILD)/bad_short.rst --def $(PAD_BUILD)/bad_short.def,pad-list,$(PAD_BUILD)/bad_short.log,^pad-list: FAIL 55 pads for the 56 pins of the package)
