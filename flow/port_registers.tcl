# Registers that a port reaches, or that reach a port, through logic alone. scan_en reaches every flop but is held
# in both modes.
proc port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk pclk scan_en} || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pending [list $net]
        set seen [dict create]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    if {[[$iterm getMTerm] getName] ne "SE"} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                if {[[$inst getMaster] isBlock] || [regexp {^(DFF|ICG|TIE)} $master]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}
