# Core partition, timing views of the changed core

source flow/sdc/smr_core.sdc

# Hold test_mode at 0 on every load but the enable of the scan_out gates.
# With the port held, each scan_out pin would be the constant 0 in the views,
# and the top would see its scan outputs as unclocked in every mode. Freed
# there, each view keeps the clk_core arc from the chain's last flip-flop, as
# the views of release 1.0 do, and the rest of the core stays functional.
set test_mode_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports test_mode]] -filter "direction == input"]]
set test_mode_net [get_nets -of_objects [get_pins -of_objects $test_mode_buffer -filter "direction == output"]]
unset_case_analysis [get_ports test_mode]
foreach pin [get_pins -of_objects $test_mode_net -filter "direction == input"] {
  if {[get_full_name $pin] ne "scan_out_gate_enable/A"} {
    set_case_analysis 0 $pin
  }
}
