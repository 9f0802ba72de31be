# Top clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire figure is 51 ohm/um, and the tree runs on M5.
set_wire_rc -clock -layer M5

# Cluster the leaves tightly
# The top's registers stand in channels 12 to 14 um wide, where the stock
# clusters strung one leaf buffer along a long stretch of channel (leaf
# buffers of 100 to 130 ps). The tree step reads these arguments after this
# hook. The root nets get no non-default rule, which the router dropped
# anyway once the channels filled (GRT-0273).
set ::env(CTS_ARGS) "-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
    -balance_levels -repair_clock_nets -apply_ndr none"

# Take the partitions off the clock net
# The tree builder would hang them on its macro tree, balanced by the views'
# clock tree path, which a placed view gives as several ns. The hook after
# the tree drives them from a branch of their own.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 951 "[$inst getName]/clk is on no net"
    }
    lappend ::partition_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 952 "Took [llength $::partition_clock_pins] partition clock pins off the tree"
