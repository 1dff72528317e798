# SRAM clock pins off the tree builder, then onto the register tree
# The tree builder gives macros a tree of their own, balanced apart from the registers, which clocked
# the banks well ahead of their flops. The pins are taken off before the tree is built and each is
# joined to the nearest leaf net of the ungated register tree after it.

namespace eval macro_clocks {}

# Clock pin of a macro, from its Liberty or LEF pin named clk or *clk
proc macro_clocks::pins_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [$mterm getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Before the tree: disconnect each macro clock pin and keep its net's name on the instance
proc macro_clocks::detach {macros} {
    foreach inst $macros {
        foreach iterm [macro_clocks::pins_of $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            odb::dbStringProperty_create $inst "flow_clock_net_$pin" [$net getName]
            $iterm disconnect
            utl::info FLW 920 "Clock pin [$inst getName]/$pin taken off [$net getName] for the tree builder."
        }
    }
}

# Input pin that a buffer, inverter or clock gate passes the clock through
proc macro_clocks::clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The clock port that reaches a net through buffers and inverters only, or "" (behind a clock gate,
# or from logic)
proc macro_clocks::ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return ""
        }
        set input [macro_clocks::clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Leaf nets of the ungated tree of a clock port: nets that clock at least one register directly
proc macro_clocks::leaf_nets {port} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && [regexp {^S?DFF?[HL]} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers && [macro_clocks::ungated_root $net] eq $port} {
            lappend found $net
        }
    }
    return $found
}

# After the tree: join each detached clock pin to the leaf net whose driver lies nearest to it
proc macro_clocks::attach {macros} {
    set leaves {}
    foreach inst $macros {
        foreach iterm [macro_clocks::pins_of $inst] {
            set pin [[$iterm getMTerm] getName]
            set property [odb::dbStringProperty_find $inst "flow_clock_net_$pin"]
            if {$property eq "NULL"} continue
            set original [[ord::get_db_block] findNet [$property getValue]]
            set port [macro_clocks::ungated_root $original]
            if {$port eq ""} {
                error "clock pin [$inst getName]/$pin was on [$property getValue], which no clock port reaches ungated"
            }
            if {![dict exists $leaves $port]} {
                dict set leaves $port [macro_clocks::leaf_nets $port]
            }
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set best ""
            set best_distance inf
            foreach net [dict get $leaves $port] {
                lassign [[[$net getFirstOutput] getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "no leaf net of the $port tree found for [$inst getName]/$pin"
            }
            $iterm connect $best
            odb::dbProperty_destroy $property
            utl::info FLW 921 [format "Clock pin %s/%s joined to leaf net %s, driver %.1f um away." \
                [$inst getName] $pin [$best getName] [flow_um $best_distance]]
        }
    }
}
