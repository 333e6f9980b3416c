source flow/common.tcl
set mode $::env(MODE)
set handoff $build/handoff

# The constraints of one mode as the final layout resolves them: port delays that count from the mean
# clock arrival name the register that they refer to, so the file reads without the flow's helpers.
read_physical
read_libraries
read_db $build/6_final.odb
set_parasitic_estimates
read_spef -corner slow $handoff/${design}_slow.spef
read_spef -corner fast $handoff/${design}_fast.spef
set ::clock_tree_built 1
read_mode $mode "extracted parasitics of the hand-off"
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
