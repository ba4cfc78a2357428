# Options of the router's own repair

# Rebuild no cones of logic in setup repair on the global and detailed
# routes. On the global routes of the three-lane layout, rebuilding added
# 3,404 cells and removed 1,192 for a worst slack of +0.72 ns, where sizing
# and buffering alone reached +0.83 ns. Ahead of the routes it stays on,
# since without it the tree stage ended 0.54 ns worse on the global routes.
set ::routed_repair_options {-skip_remap}

# Pad only the ends that miss the hold margin. On the extracted routes of
# the three-lane layout, 3 ends were under the margin at +0.09 ns, and the
# repair added 1,010 hold buffers for them; with this option it added 7,
# and 49 in place of 267 on the global routes, for the same worst hold.
set ::hold_repair_options {-hold_missed_only}
