# smr6_core release 1.3 change settings

# The settings of the core flow and of the six-channel part are read first
# and stay as they are. Each line below is one setting of one stage of the
# change, so that the make rules can tell which stage a change touches.
source [file dirname [info script]]/../smr_core/settings.tcl
source [file dirname [info script]]/../smr6/core.tcl

# change: layers the changed nets may take
set change(signal_layers) Metal1-Metal5
# change: the global route keeps the changed nets' new wires off Metal4 and
# Metal5, which the nets that only gain a pin keep where they had them
set change(layer_adjustments) {Metal2 0.15 Metal3 0.05 Metal4 1.0 Metal5 1.0}
