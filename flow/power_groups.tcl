proc fail {message} {
    puts "FAIL power_groups: $message"
    exit 1
}
foreach name {POWER_ODB POWER_INSTANCES POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_ODB POWER_INSTANCES} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# CELL KINDS
# In this kit every core cell with one signal input and one signal output is a buffer or an inverter.
proc cell_kind {master} {
    global kinds
    if {[dict exists $kinds $master]} {
        return [dict get $kinds $master]
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {$inputs + $outputs == 0} {
        set kind physical
    } elseif {[$master isSequential]} {
        set kind sequential
    } elseif {$inputs == 1 && $outputs == 1 && [$master getType] eq "CORE"} {
        set kind repeater
    } else {
        set kind logic
    }
    dict set kinds $master $kind
    return $kind
}
set kinds {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# True when the net reaches a clock pin directly or through buffers and inverters.
proc reaches_clock_pin {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
        set inst [$iterm getInst]
        if {[cell_kind [$inst getMaster]] eq "repeater" && [reaches_clock_pin [output_net $inst]]} {
            return 1
        }
    }
    return 0
}

# CLOCK NETS
# A clock port is an input port that reaches clock pins. From each one the trace goes forward through buffers,
# inverters and clock gates. A sequential cell is a clock gate when its output reaches clock pins in turn.
set clock_ports {}
set pending {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[reaches_clock_pin [$bterm getNet]]} {
        lappend clock_ports [$bterm getName]
        lappend pending [$bterm getNet]
    }
}
if {![llength $clock_ports]} {
    fail "no input port reaches a clock pin"
}

array set role {}
set clock_nets 0
set clock_pins 0
set other_loads 0
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} continue
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
        if {$kind eq "repeater"} {
            set role($inst) clock_tree
            lappend pending [output_net $inst]
        } elseif {$kind eq "sequential" && $clock_pin && [reaches_clock_pin [output_net $inst]]} {
            set role($inst) clock_gate
            lappend pending [output_net $inst]
        } elseif {$clock_pin} {
            incr clock_pins
        } else {
            incr other_loads
        }
    }
}

# GROUPS
set groups {clock_tree clock_gate register hold macro logic physical}
array set title {
    clock_tree "clock tree"
    clock_gate "clock gates"
    register "registers"
    hold "hold buffers"
    macro "macros"
    logic "combinational"
    physical "tap, fill and decap"
}
array set group_of {}
foreach inst [$block getInsts] {
    # The instance table writes names without escapes.
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists group_of($name)]} {
        fail "two instances are named $name once escapes are removed"
    }
    set kind [cell_kind [$inst getMaster]]
    if {[info exists role($inst)]} {
        set group $role($inst)
    } elseif {$kind in {macro physical}} {
        set group $kind
    } elseif {$kind eq "sequential"} {
        set group register
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set group hold
    } else {
        set group logic
    }
    set group_of($name) $group
    set cell_of($name) [[$inst getMaster] getName]
}
foreach group $groups {
    set sum($group,cells) 0
    foreach column {internal switching leakage total} {
        set sum($group,$column) 0.0
    }
}

# INSTANCE TABLE
set table [open $::env(POWER_INSTANCES)]
if {[gets $table header] < 0 || $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$::env(POWER_INSTANCES) does not start with the instance table's header"
}
set line_number 1
set table_total 0.0
array set seen {}
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$::env(POWER_INSTANCES) line $line_number: cannot read \"$line\""
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$::env(POWER_INSTANCES) line $line_number: cannot read \"$line\""
        }
    }
    if {abs($total - $internal - $switching - $leakage) > 1e-6 * abs($total) + 1e-15} {
        fail "$::env(POWER_INSTANCES) line $line_number: the parts do not add up to the total"
    }
    if {![info exists group_of($name)]} {
        fail "$name of the instance table is not in the database"
    }
    if {$cell_of($name) ne $cell} {
        fail "$name is $cell in the instance table and $cell_of($name) in the database"
    }
    if {[info exists seen($name)]} {
        fail "$name appears twice in the instance table"
    }
    set seen($name) 1
    set group $group_of($name)
    incr sum($group,cells)
    set sum($group,internal) [expr {$sum($group,internal) + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
    set sum($group,total) [expr {$sum($group,total) + $total}]
    set table_total [expr {$table_total + $total}]
}
close $table
set missing [expr {[array size group_of] - [array size seen]}]
if {$missing} {
    fail "$missing instances of the database are not in the instance table"
}

# REPORT
set title(all) total
foreach column {cells internal switching leakage total} {
    set sum(all,$column) 0
}
foreach group $groups {
    foreach column {cells internal switching leakage total} {
        set sum(all,$column) [expr {$sum(all,$column) + $sum($group,$column)}]
    }
}
if {abs($sum(all,total) - $table_total) * 1e3 > 0.0005} {
    fail [format "the groups add up to %.4f mW and the instance table to %.4f mW" \
        [expr {$sum(all,total) * 1e3}] [expr {$table_total * 1e3}]]
}
if {$table_total <= 0.0} {
    fail "the instance table holds no power"
}

set format "%-20s %7s %12s %13s %11s %9s %6s"
set lines [list [format $format group cells "internal mW" "switching mW" "leakage mW" "total mW" share]]
foreach group [concat $groups all] {
    lappend lines [format $format $title($group) $sum($group,cells) \
        [format %.3f [expr {$sum($group,internal) * 1e3}]] [format %.3f [expr {$sum($group,switching) * 1e3}]] \
        [format %.3f [expr {$sum($group,leakage) * 1e3}]] [format %.3f [expr {$sum($group,total) * 1e3}]] \
        [format %.1f%% [expr {100.0 * $sum($group,total) / $table_total}]]]
}
lappend lines ""
lappend lines "clock ports: [join [lsort $clock_ports] {, }]; $clock_nets clock nets, $clock_pins clock pins,\
$other_loads other loads"
# The table gives each net's switching power to the cell that drives it.
lappend lines [format "switching on the clock nets: %.3f mW (clock tree %.3f mW, clock gates %.3f mW)" \
    [expr {($sum(clock_tree,switching) + $sum(clock_gate,switching)) * 1e3}] \
    [expr {$sum(clock_tree,switching) * 1e3}] [expr {$sum(clock_gate,switching) * 1e3}]]
lappend lines [format "instance table: %d instances, %.3f mW" [array size seen] [expr {$table_total * 1e3}]]

set report [open $::env(POWER_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
