# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own cells have rails on M1 and M2 and the lane's M6 pattern. M7 straps cross everything,
# partitions included; M8 and M9 carry the supply and are the top's pins.
# Pitches come from the static drop of top-signoff-2 (3.70%, limit 2%): the sixteen register files draw
# 8.9 mW each, two thirds of the top's 220 mW, from two columns 17 um wide, and the drop sat in the M7
# and M8 straps that carry it sideways from the M9 pins, and on thin rails between a strap and the
# write clock buffers at the channel's east edge. Hence M5, M7, M8 and M9 at half the pitch of that
# run, and M5 straps at 1.08 um over the register files; the drop that they give is in runs/runs.rst.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Spaced cuts: the default arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins; the top's M7 straps land on them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells frm_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILES
# Their supply pins run level on M4, so upright M5 straps over each macro pick them up.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
