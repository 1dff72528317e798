# Hand-off netlists of a routed level, with and without its physical cells

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {$design ne $::env(DESIGN_NAME)} {
    error "handoff_netlists: the database holds $design, not $::env(DESIGN_NAME)"
}

# Physical-only masters: fill, decap and tap cells, which have no signal pin
# Tie cells drive nets, so they stay in the logic netlist.
set used [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set physical {}
foreach name $used {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical $name
    }
}
utl::info FLW 960 "Physical-only masters of $design: [lsort $physical]"

# Logic netlist, then the full netlist with its supply connections
write_verilog -remove_cells $physical $::env(NETLIST_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/${design}_physical.v
utl::info FLW 961 "Netlists of $design written."
