# gather_engine notch: no rows, placement, routing or supply inside it, then scan flops

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set block [flow_block]
lassign [lmap value [geometry::notch_box] {flow_dbu_of $value}] notch_west notch_south notch_east notch_north

# Rows: each row that reaches the notch band is cut back to the core's edge beside the notch
set core_notch_west [flow_dbu_of $geometry::core_notch_west]
set core_notch_south [flow_dbu_of $geometry::core_notch_south]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $core_notch_south || [$box xMax] <= $core_notch_west} continue
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set step [$row getSpacing]
    set kept [expr {($core_notch_west - $x) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $kept $step
    incr trimmed
}

# Placement and routing blockage over the notch
# The routing obstruction covers every routing layer, so that neither the grid (pdngen leaves
# obstructed areas out) nor any router uses the notch. The core margin along the notch edges stays
# open for the fill pins.
odb::dbBlockage_create $block $notch_west $notch_south $notch_east $notch_north
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        odb::dbObstruction_create $block $layer $notch_west $notch_south $notch_east $notch_north
    }
}
odb::dbStringProperty_create $block flow_notch [geometry::notch_box]
utl::info FLW 922 "Notch: $trimmed rows cut back, placement and routing blocked on every layer."

source [file join [file dirname [info script]] .. lib replace_flops.tcl]
