# ECO 1 on release 1.1's routed top: CLEAR bit 2 releases the chunk, STATUS bit 5 RELEASED, ID 0x54474532
# Metal only. Spare inputs move off their tie cells onto the new nets and spare outputs are joined to
# the registers' D pins, so no cell is added, removed, resized or moved. Every net whose pins change
# loses its wiring here and is routed again in a scratch session on M2 to M5
# (flow/lib/eco_scratch_route.tcl), which leaves the upper layers as they are.
#
# The existing nets that the patch taps were found by their function in the routed netlist, and each
# has its wiring on M5 and below in release 1.1:
#   registers/_0977_, registers/_0506_   CLEAR selected and committed, inverted, as their OR
#   registers/_0986_                     control reset, inverted
#   registers/_0194_                     write_data[2], inverted
#   registers/_0006_                     read_pending, inverted
#   registers/_0631_, registers/net6551  read_word selects ID and STATUS (the second a buffer's output)
#   fill/_455_                           chunk state Loaded
#   fill/_452_, net523                   fill beat accepted, and fill_last
#   fill/_454_                           core reset, inverted
#   sequencer/_0076_                     BUSY, inverted
#   sequencer/_1646_                     job_start
#   clear_errors                         CLEAR bit 0 pulse

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# Loaded's next state keeps the fill term outside the release gate. The release then leaves a fill
# that ends in an unreachable state as it is, as the resynthesized RTL does, and equivalence, which
# starts registers from free values, holds in every state.

# Spares used, by role: each role is one spare and its new connections. A connection names an
# existing net, a new net of this ECO (eco1_ROLE), or the existing output net of another spare
# (qn:ROLE). Inputs not named stay on their tie cells.
set spare_roles {
    clear_select        spare_c04_nor2   {A registers/_0977_ B registers/_0506_ Y eco1_clear_select}
    clear_select_n      spare_c04_nand2  {A eco1_clear_select B registers/_0986_ Y eco1_clear_select_n}
    release_request     spare_c04_aoi22  {A1 eco1_clear_select_n A2 eco1_clear_select_n
                                          B1 registers/_0194_ B2 registers/_0194_ Y eco1_release_request}
    release_seen        spare_c00_dff_0  {D eco1_release_request}
    release_seen_q      spare_c00_inv_1  {A qn:release_seen Y eco1_release_seen}
    release_pulse_next  spare_c00_and2   {A eco1_release_request B eco1_release_seen Y eco1_release_pulse_next}
    release_pulse       spare_c06_dff_0  {D eco1_release_pulse_next}
    idle_loaded_n       spare_c00_oai22  {A1 fill/_455_ B1 sequencer/_0076_ Y eco1_idle_loaded_n}
    release_ready_n     spare_c00_or2    {A qn:release_pulse B eco1_idle_loaded_n Y eco1_release_ready_n}
    release_act         spare_c00_nor2   {A eco1_release_ready_n B sequencer/_1646_ Y eco1_release_act}
    release_act_n       spare_c00_inv_0  {A eco1_release_act Y eco1_release_act_n}
    loaded_next         spare_c00_ao22   {A1 fill/_459_ A2 eco1_release_act_n B1 net523 B2 fill/_452_
                                          Y eco1_loaded_next}
    chunk_loaded_next   spare_c06_and2   {A fill/_451_ B eco1_release_act_n Y eco1_chunk_loaded_next}
    empty_next          spare_c06_or2    {A fill/_448_ B eco1_release_act Y eco1_empty_next}
    released            spare_c00_dff_1  {D eco1_released_next}
    released_kept       spare_c06_nor2   {A qn:released B clear_errors Y eco1_released_kept}
    released_next       spare_c06_ao22   {A1 fill/_454_ A2 eco1_released_kept B1 fill/_454_ B2 eco1_release_act
                                          Y eco1_released_next}
    read_pending        spare_c04_inv_0  {A registers/_0006_ Y eco1_read_pending}
    read_id_n           spare_c04_oai22  {A1 eco1_read_pending B1 registers/_0631_ Y eco1_read_id_n}
    read_data_0         spare_c04_and2   {A registers/_0392_ B eco1_read_id_n Y eco1_read_data_0}
    read_data_1         spare_c04_ao22   {A1 eco1_read_pending A2 registers/_0631_
                                          B1 registers/_0391_ B2 registers/_0391_ Y eco1_read_data_1}
    read_released       spare_c05_nor2   {A registers/_0006_ B qn:released Y eco1_read_released}
    read_data_5         spare_c05_ao22   {A1 eco1_read_released A2 registers/net6551
                                          B1 registers/_0387_ B2 registers/_0387_ Y eco1_read_data_5}
}

# Registers whose D moves onto a spare's output
set register_inputs {
    {fill/chunk_state\[1\]$_DFF_P_}       D eco1_loaded_next
    {fill/chunk_state\[0\]$_DFF_P_}       D eco1_empty_next
    {fill/chunk_loaded$_SDFF_PP0_}        D eco1_chunk_loaded_next
    {registers/axil_rdata\[0\]$_DFFE_PP_} D eco1_read_data_0
    {registers/axil_rdata\[1\]$_DFFE_PP_} D eco1_read_data_1
    {registers/axil_rdata\[5\]$_DFFE_PP_} D eco1_read_data_5
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "ECO 1: no instance $name."
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 981 "ECO 1: [$inst getName] has no pin $pin."
    }
    return $iterm
}

# Output nets of spare flip-flops, before any edit
set output_nets {}
foreach {role spare connections} $spare_roles {
    if {[dict exists $connections D]} {
        set net [[find_iterm [find_inst $spare] QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 982 "ECO 1: $spare has no output net."
        }
        dict set output_nets $role $net
    }
}

set changed {}
proc mark_changed {net} {
    if {$net ne "NULL" && [$net getName] ni $::changed} {
        lappend ::changed [$net getName]
    }
}

proc net_for {name} {
    if {[regexp {^qn:(.+)$} $name -> role]} {
        return [dict get $::output_nets $role]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco1_* $name]} {
        utl::error FLW 983 "ECO 1: no net $name."
    }
    return [odb::dbNet_create $::block $name]
}

proc reconnect {iterm name} {
    set old [$iterm getNet]
    set new [net_for $name]
    mark_changed $old
    if {$old ne "NULL"} {
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    $iterm connect $new
    mark_changed $new
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^spare_c[0-9]+_tie_[0-9]+$} [[$other getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Spare pins
set used {}
foreach {role spare connections} $spare_roles {
    set inst [find_inst $spare]
    if {$spare in $used} {
        utl::error FLW 984 "ECO 1: $spare is used twice."
    }
    lappend used $spare
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin name} $connections {
        set iterm [find_iterm $inst $pin]
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                utl::error FLW 985 "ECO 1: output $spare/$pin is already connected."
            }
            $iterm connect [net_for $name]
            mark_changed [$iterm getNet]
        } else {
            if {![tied $iterm]} {
                utl::error FLW 988 "ECO 1: input $spare/$pin is not on a tie cell."
            }
            reconnect $iterm $name
        }
    }
    $inst setDoNotTouch $keep
}

# Registers' D pins
foreach {name pin net} $register_inputs {
    reconnect [find_iterm [find_inst $name] $pin] $net
}

# Each new net has one driver and at least one load
foreach name $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {[string match eco1_* $name] && ($drivers != 1 || $loads < 1)} {
        utl::error FLW 986 "ECO 1: net $name has $drivers drivers and $loads loads."
    }
}

# Wiring of every changed net goes, to be routed again
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set results $::env(RESULTS_DIR)
set handle [open $results/eco1_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle

set handle [open $results/eco1_spares.txt w]
puts $handle "# role spare cell connections (generated by flow/gather_engine_eco1/eco.tcl)"
foreach {role spare connections} $spare_roles {
    set inst [find_inst $spare]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $handle "$role $spare [[$inst getMaster] getName] [join $pins { }]"
}
close $handle

utl::info FLW 987 "ECO 1: [llength $used] spares used, [llength $changed] nets changed."
write_db $results/6_0_patched.odb
write_def $results/6_0_patched.def
