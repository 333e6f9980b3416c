set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]

# LIBRARIES
# The register file has a typical-only view, so its arcs are the same at both corners.
suppress_msg 1111 1212 198 1652 418
define_corners $corner
foreach tag {LVT RVT SLVT} {
  foreach file [glob $library/asap7sc7p5t_AO_${tag}_${kit_corner}_nldm_211120.lib.gz \
      $library/asap7sc7p5t_INVBUF_${tag}_${kit_corner}_nldm_220122.lib.gz \
      $library/asap7sc7p5t_OA_${tag}_${kit_corner}_nldm_211120.lib.gz \
      $library/asap7sc7p5t_SIMPLE_${tag}_${kit_corner}_nldm_211120.lib.gz \
      $library/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib] {
    read_liberty -corner $corner $file
  }
}
read_liberty -corner $corner $library/fakeregfile_64x64.lib

# NETLISTS
# The partitions are linked from their own final netlist, so that their cells get delays of their own
# and the nets across the boundary see the partitions' pins.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design frm_top

# PARASITICS
# Read without -corner or -name, every file adds to the one default set that the scene uses; with
# -corner each read_spef would replace the last.
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The mode's constraints give the drivers and loads at the ports. Both line clocks are timed, since
# the test runs both rates on one set of delays.
read_sdc $::env(TOP_SDC)

write_sdf -scene $corner -divider / -digits 4 -no_timestamp $::env(OUTPUT)
