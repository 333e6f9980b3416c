yosys -import

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl
set out $::env(SYNTH_OUT)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]

# LIBRARIES
set vt_tags [lmap vt $vt_list {string map {VT ""} $vt}]
set libs {}
foreach tag $vt_tags {
  set name [expr {$tag eq "SL" ? "SLVT" : "${tag}VT"}]
  set dir $platform/lib/NLDM
  lappend libs {*}[glob $dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib]
}
set primary [lindex $vt_tags 0]
set primary_name [expr {$primary eq "SL" ? "SLVT" : "${primary}VT"}]
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${primary_name}_SS_nldm_220123.lib

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $synth_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# SOURCES
# Without a file list yet, every RTL file except the behavioural macro model is read.
if {[file exists $design_json]} {
  set files [split [string trim [exec jq -r {.files[]} $design_json]] "\n"]
} else {
  set files [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/fakeregfile_64x64.sv]
}
set slang_args [list --top $design --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Flattened names keep the hierarchy with a slash, so the constraints name inner pins as u_a/u_b/PIN.
scratchpad -set flatten.separator /
if {$hierarchical} {
  synth -top $design -run :fine
} else {
  synth -top $design -flatten -run :fine
}
synth -top $design -run fine: -noabc
chformal -remove
opt -purge

# FLOPS
# Registers are named after their outputs before mapping, so equivalence can pair them.
yosys rename -wire t:*DFF*
set flop_args {}
foreach cell $dont_use_cells {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_args
opt
setundef -zero

# GATES
set constraint_file $out.abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file -D $synth_period_ps]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# CLEAN UP
# The hardened blocks keep their own defaults, so their instances carry no parameters.
foreach module $blackboxes {
  foreach parameter $blackbox_parameters {
    yosys setparam -unset $parameter t:$module
  }
}
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

# REPORTS
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out.stat.txt stat {*}$stat_args
if {$hierarchical} {
  tee -o $out.hierarchy.txt stat -hierarchy {*}$stat_args
}
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out.v
