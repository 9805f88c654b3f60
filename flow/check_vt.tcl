if {[info exists ::env(VT_ODB)]} {
    set odb $::env(VT_ODB)
} elseif {[llength $argv] > 0} {
    set odb [lindex $argv end]
} else {
    puts "FAIL check_vt: give the database in VT_ODB"
    exit 1
}
if {![file exists $odb]} {
    puts "FAIL check_vt: $odb does not exist"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

# STANDARD CELLS BY FLAVOUR
# Macros, fill, decaps and taps are left out. Decaps are CORE SPACER in the kit's LEF, like fill.
set counts [dict create R 0 L 0 SL 0]
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {($type ne "CORE" && ![string match "CORE_TIE*" $type]) || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown $name
    }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [llength $unknown]}]
puts "check_vt: $odb"
puts [format "  RVT   %8d" [dict get $counts R]]
puts [format "  LVT   %8d" [dict get $counts L]]
puts [format "  SLVT  %8d" [dict get $counts SL]]
puts [format "  other %8d" [llength $unknown]]
puts [format "  total %8d standard cells; %d macros and %d fill, decap and tap cells left out" $total $macros $physical]
if {$total == 0} {
    puts "FAIL check_vt: no standard cells in $odb"
    exit 1
}

# SLVT SHARE
# The product's leakage budget, the specification's limit, allows SLVT in at most 25% of the cells.
set limit_pct 25.0
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]

if {[llength $unknown]} {
    puts "FAIL check_vt: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
    exit 1
}
if {$slvt_pct > $limit_pct} {
    puts [format "FAIL check_vt: SLVT is %.2f%% of the standard cells, above the limit of %.2f%%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "PASS check_vt: SLVT is %.2f%% of the standard cells, limit %.2f%%" $slvt_pct $limit_pct]
