# PORT TRANSITIONS
# The ports take the transitions that the top's routed layout presents at the partitions' pins, the
# mean over the four partitions in top-route-7, rather than ideal edges: a view's check arcs are
# scalar, and its insertion delay is measured behind these pins. At an ideal edge the lane clock
# mux's first inverter runs about 20 ps early at SS, and the top's lane tree was balanced to that.
# The views and the check of the views read them from here.
proc set_port_transitions {corner} {
  global design
  if {$design ne "frm_lane"} {
    return
  }
  set port_transitions [dict create slow {75 98 16 44} typical {64 87 11 36} fast {59 81 9 31}]
  lassign [dict get $port_transitions $corner] clock_transition scan_clock_transition line_transition other_transition
  set_input_transition $clock_transition [get_ports {ck_lf ck_ls ck_ring}]
  set_input_transition $scan_clock_transition [get_ports ck_scan]
  set_input_transition $line_transition [get_ports {line_data[*] line_valid line_fs}]
  set_input_transition $other_transition [get_ports {map_apply ring_in_data[*] ring_in_sop scan_in[*] rate_sel rst_lane_n rst_ring_n test_mode scan_en}]
}
