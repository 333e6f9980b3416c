source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage

# EXTRACTION
# extract_parasitics drops the router's patches from the database it reads, so it runs in a session of
# its own that saves nothing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$stage.spef.tmp
file rename -force $build/reports/$stage.spef.tmp $build/reports/$stage.spef
