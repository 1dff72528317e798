# Bad case for scripts/spare_check with an ECO's list of used spares: a copy of ECO 1's final database
# in which one more spare is used without being named, and one named spare has a pin on another net.
# Environment: SPARE_DB (ECO 1's final database), BROKEN_DB (the copy to write).

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in $::env(SPARE_DB)"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc move {iterm name} {
    set old [$iterm getNet]
    $old setDoNotTouch 0
    $iterm disconnect
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(SPARE_DB)"
    }
    $iterm connect $net
}

# Spare used but not named
move [[spare spare_c05_nand2] findITerm A] eco1_read_released
# Named spare with an input on another net
move [[spare spare_c04_nor2] findITerm B] eco1_clear_select_n

write_db $::env(BROKEN_DB)
