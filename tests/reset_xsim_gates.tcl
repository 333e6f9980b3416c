yosys -import

# GENERIC GATES OF THE LANE PARTITION
# Flop enables and synchronous resets are unmapped into muxes, since an if on an unknown enable
# would keep the old value in simulation and hide an unknown that the gates pass on.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] {
  read_liberty -overwrite -lib $lib
}
set files [split [string trim [exec jq -r {.files[]} design.json]] "\n"]
read_slang --top frm_lane --ignore-assertions {*}$files
setattr -unset init
hierarchy -check -top frm_lane
synth -top frm_lane -flatten
dffunmap
opt_clean -purge
write_verilog -noattr $::env(GATES_OUT)
