# Options of the router's own repair

# Rebuild no cones of logic in setup repair on the global and detailed
# routes. On the global routes of the three-lane layout, rebuilding added
# 3,404 cells and removed 1,192 for a worst slack of +0.72 ns, where sizing
# and buffering alone reached +0.83 ns.
set ::routed_repair_options {-skip_remap}

# Rebuild none at the tree stage either. On the first block layout with the
# SRAM clock gates, rebuilding there added 4,974 cells, 481 of them in the
# lanes' 120 um square at the band's west end, where the global route then
# overflowed by up to 15 tracks a 20 um square, and the routed lane paths
# missed by 0.27 ns; without it the global routes end 0.19 ns worse, but
# the routed design met by 0.01 ns (release 1.7 run record).
set ::tree_repair_options {-skip_remap}

# The tree builder's skew aim, which is its own option, and with
# CTS_TREE_WAIT at 0 its option that keeps a tree from waiting for a later
# one to spare hold cells (CTS-0957)
set ::tree_options [list -max_skew $::env(CTS_MAX_SKEW)]
if {!$::env(CTS_TREE_WAIT)} {
  lappend ::tree_options -no_tree_balance
}

# Pad only the ends that miss the hold margin. On the extracted routes of
# the three-lane layout, 3 ends were under the margin at +0.09 ns, and the
# repair added 1,010 hold buffers for them; with this option it added 7,
# and 49 in place of 267 on the global routes, for the same worst hold.
set ::hold_repair_options {-hold_missed_only}
