# Bad case for scripts/spare_check: a copy of a level's final database with one fault of each kind.
# Environment: SPARE_DB (a final database with spares), BROKEN_DB (the copy to write).

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Tie nets are dont_touch as well
foreach net [$block getNets] {
    if {[string match spare_c*_tie_*_net [$net getName]]} {
        $net setDoNotTouch 0
    }
}

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in $::env(SPARE_DB)"
    }
    $inst setDoNotTouch 0
    return $inst
}

# Resized gate
[spare spare_c00_nand2] swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
# Gate input left open
[[spare spare_c01_and2] findITerm A] disconnect
# Gate output loaded, by another spare's input taken off its tie
set net [odb::dbNet_create $block broken_spare_load]
set load [[spare spare_c02_xnor2] findITerm B]
$load disconnect
$load connect $net
[[spare spare_c02_or2] findITerm Y] connect $net
# Flip-flop removed
odb::dbInst_destroy [spare spare_c03_dff_1]
# Flip-flop D left open
[[spare spare_c04_dff_0] findITerm D] disconnect
# Flip-flop clocked from a net that no clock reaches
set clock [[spare spare_c05_dff_0] findITerm CLK]
$clock disconnect
$clock connect [odb::dbNet_create $block broken_spare_clock]

write_db $::env(BROKEN_DB)
