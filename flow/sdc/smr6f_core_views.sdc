# Six-channel core partition, timing views

source flow/sdc/smr6f_core.sdc

# Hold test_mode at 0 on every load of its buffer tree but the enable pins
# of the scan_out gates. With the port held, each scan_out pin would be the
# constant 0 in the views, and the top would see its scan outputs as
# unclocked in every mode. Freed there, each view keeps the clk_core arc
# from the chain's last flip-flop, and the rest of the core stays
# functional. The tree is walked through its buffers and inverters, since
# the repairs may put buffers anywhere between the port and the gates, and
# may move the gates' enables off the buffer that scan stitching gave them.
# On release 1.8's layout of run enable-records-1 they drive the enables
# through two inverters, the synthesized one of test_mode and a repair's, so
# a load behind an odd number of inverters is held at 1.
unset_case_analysis [get_ports test_mode]
set test_mode_nets [list [list [get_nets -of_objects [get_ports test_mode]] 0]]
while {[llength $test_mode_nets] > 0} {
  lassign [lindex $test_mode_nets 0] net value
  set test_mode_nets [lrange $test_mode_nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[regexp {^scan_out_gate_[0-3]/B$} [get_full_name $pin]]} {
      continue
    }
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend test_mode_nets [list $output $value]
    } elseif {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
      lappend test_mode_nets [list $output [expr {1 - $value}]]
    } else {
      set_case_analysis $value $pin
    }
  }
}
