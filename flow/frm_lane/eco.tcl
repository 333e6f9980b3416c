# No change is pending for this level, so the routed database passes to the final stage as it is.
# A change goes here as commands on the loaded database: the edits, detailed_placement with the
# untouched cells locked, odb::dbWire_destroy on each net whose pins changed, then global_route
# -start_incremental and -end_incremental around them and detailed_route.
