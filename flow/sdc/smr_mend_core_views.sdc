# Core partition of the mended parts, timing views

source flow/sdc/smr_core.sdc

# Hold test_mode at 0 on every load of its buffer tree but the enable pins
# of the scan_out gates. With the port held, each scan_out pin would be the
# constant 0 in the views, and the top would see its scan outputs as
# unclocked in every mode. Freed there, each view keeps the clk_core arc
# from the chain's last flip-flop, and the rest of the core stays
# functional. The tree is walked through its buffers, because repair may
# put buffers anywhere between the port and the gates and may move the
# gates' enables off the buffer that the scan stitch gave them.
unset_case_analysis [get_ports test_mode]
set test_mode_nets [get_nets -of_objects [get_ports test_mode]]
while {[llength $test_mode_nets] > 0} {
  set net [lindex $test_mode_nets 0]
  set test_mode_nets [lrange $test_mode_nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^scan_out_gate_[0-3]/B$} [get_full_name $pin]]} {
      continue
    }
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend test_mode_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      set_case_analysis 0 $pin
    }
  }
}
