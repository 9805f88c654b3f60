source [file dirname [info script]]/setup.tcl

read_verilog $results/1_synth.v
link_design mfe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline was fixed at RTL freeze: the synthesised cells and macros of that netlist at 46% in a core 3 wide by 4
# tall, 167.940 x 224.100 um. It stays fixed, so that a change of synthesis script moves the utilisation, not the
# outline. The die adds 1.08 um on the west, east and north for the pins, and 2.16 um on the south, so that the first
# row lies on the M4 track grid and a macro can stand flush with the south edge. The north margin is stretched by up
# to one M4 pitch so that the top M4 track lies on the die edge: the die is 170.100 x 227.352 um.
set core_width 167.940
set core_height 224.100
set margin 1.08
set south_margin 2.16
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set core_top [expr {$south_margin + $core_height}]
set m4_pitch 0.048
set m4_offset 0.012
set die_top [expr {(ceil(($core_top + $margin - $m4_offset - 0.012) / $m4_pitch)) * $m4_pitch + $m4_offset + 0.012}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height $die_top
if {abs($die_width - 170.100) > 1e-6 || abs($die_height - 227.352) > 1e-6} {
    error [format "FLOORPLAN die %.3f x %.3f um is not the outline fixed at RTL freeze" $die_width $die_height]
}
if {$utilisation > 0.50} {
    error [format "FLOORPLAN starting utilisation %.1f%% is over 50%% in the fixed outline" [expr {100 * $utilisation}]]
}

puts [format "FLOORPLAN cell area %.1f um2, macro area %.1f um2, utilisation %.2f" $cell_area $macro_area $utilisation]
puts [format "FLOORPLAN core %.3f x %.3f um (%.1f um2, %.2f%%), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $south_margin [expr {$margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# The banks stand in two columns of four at the centre of the north two thirds. The west column faces its pins west
# to the fill crossbar, and the east column is mirrored to face the read crossbar in the east. The index SRAM sits
# flush with the north edge, clear of the east band, facing west to the sequencer. The queue SRAM sits flush with
# the south edge, west of centre, facing east to the cull pipes.
set halo 2.16
set bank_pitch 30.24
set column_gap 4.32
set east_band 16.2
set centre_gap 10.8

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro pins lie on the M4 track grid when the origin is a multiple of the M4 pitch, and the origin is on a site and
# a row as well. Both snaps move to the nearest point that meets them, looking downward or upward.
proc snap_macro {x y direction} {
    global core_x0 core_y0 site_width row_height m4_pitch
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set step [expr {$direction eq "up" ? 1 : -1}]
    set row [expr {round(($y - $core_y0) / $row_height)}]
    for {set tries 0} {$tries < 32} {incr tries} {
        set candidate [expr {$core_y0 + $row * $row_height}]
        set remainder [expr {fmod($candidate + 1e-6, $m4_pitch)}]
        if {$remainder < 2e-6} {
            return [list [format %.3f $x] [format %.3f $candidate]]
        }
        incr row $step
    }
    error "no row on the M4 grid near $y"
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set queue {}
set index {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256" && [string match "u_queue_ram*" $name]} {
        lappend queue $inst
    } elseif {$master eq "fakeram7_64x256" && [string match "u_index_ram*" $name]} {
        lappend index $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {^bank\\?\[([0-9]+)\\?\]} $name -> number]} {
        lappend banks [list $number $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name of $master has no place in the floorplan"
    }
}
if {[llength $queue] != 1 || [llength $index] != 1 || [llength $banks] != 8} {
    error "expected one queue SRAM, one index SRAM and eight banks, found [llength $queue], [llength $index], [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# The bank stack is centred in the north two thirds. The bank pitch is a multiple of 2.16 um, the step of rows on
# the M4 grid, so every bank lands on that grid and the gaps stay equal.
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set stack_height [expr {3 * $bank_pitch + $bank_height}]
set stack_centre [expr {$core_y0 + 2.0 * ($core_y1 - $core_y0) / 3.0}]
lassign [snap_macro $centre_x [expr {$stack_centre + $stack_height / 2.0 - $bank_height}] down] -> stack_y
set placed {}
foreach entry $banks {
    lassign $entry number inst
    set column [expr {$number / 4}]
    set level [expr {$number % 4}]
    if {$column == 0} {
        set x [expr {$centre_x - $column_gap / 2.0 - $bank_width}]
        set orientation R0
    } else {
        set x [expr {$centre_x + $column_gap / 2.0}]
        set orientation MY
    }
    lassign [snap_macro $x [expr {$stack_y - $level * $bank_pitch}] down] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    lappend placed [list [$inst getName] $x $y $orientation]
}

set inst [lindex $index 0]
lassign [macro_size $inst] width height
set x [expr {$core_x1 - $east_band - $width}]
set y [expr {$core_y1 - $height}]
lassign [snap_macro $x $y down] x y
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
lappend placed [list [$inst getName] $x $y R0]

set inst [lindex $queue 0]
lassign [macro_size $inst] width height
set x [expr {$centre_x - $centre_gap - $width}]
lassign [snap_macro $x $core_y0 up] x y
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
lappend placed [list [$inst getName] $x $y MY]

foreach entry $placed {
    puts "MACRO [join $entry { }]"
}

# KEEP-OUTS
# Rows are cut for a halo of 2.16 um around each macro, and tap cells close every row end, beside the macros too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Work items and AXI are on the west, triangles on the east, and APB, clocks, resets and scan on the north. Each bus
# is contiguous, and pins alternate between M4 and M6 along an edge. West and east pins are stubs on the horizontal
# layers. OpenROAD's place_pins takes only vertical layers for the north edge, so each north pin is placed with
# place_pin as a short M4 or M6 stub on the track below the layer's top one, under an M5 or M7 track for access
# from above.
proc bus {name high {low 0}} {
    set pins {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

set west [concat wi_valid wi_ready [bus wi_data 63] \
    axi_arvalid axi_arready [bus axi_araddr 39] [bus axi_arlen 7] [bus axi_arsize 2] [bus axi_arburst 1] [bus axi_arid 5] \
    axi_rvalid axi_rready axi_rlast [bus axi_rid 5] [bus axi_rresp 1] [bus axi_rdata 511]]
set east [concat tri_valid tri_ready [bus tri_tag 39] [bus tri_data 383]]
set north [concat [bus scan_in 7] scan_en rst_n clk pclk preset_n \
    apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 11] [bus apb_pwdata 31] [bus apb_prdata 31] \
    [bus scan_out 7]]

set listed [concat $west $east $north]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no edge"
    }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        error "port $name of the pin plan is not in the netlist"
    }
}

set layers {M4 M6}
set widths {M4 0.024 M6 0.032}
set tracks {M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}}
set pin_length 0.240
set corner 5.0
set pin_order [open $results/pin_order.txt w]
puts $pin_order "# edge layer x_um y_um port, along each edge from north to south or from west to east"

proc snap_track {value layer} {
    global tracks
    lassign [dict get $tracks $layer] offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_edge {edge names} {
    global die_width die_height corner layers widths tracks pin_length pin_order
    set count [llength $names]
    if {$edge eq "north"} {
        set span [expr {$die_width - 2 * $corner}]
    } else {
        set span [expr {$die_height - 2 * $corner}]
    }
    set step [expr {$span / $count}]
    for {set k 0} {$k < $count} {incr k} {
        set name [lindex $names $k]
        set layer [lindex $layers [expr {$k % 2}]]
        set width [dict get $widths $layer]
        set along [expr {$corner + ($k + 0.5) * $step}]
        switch $edge {
            west {
                set y [snap_track [expr {$die_height - $along}] $layer]
                set location [list [expr {$pin_length / 2}] $y]
                set size [list $pin_length $width]
            }
            east {
                set y [snap_track [expr {$die_height - $along}] $layer]
                set location [list [expr {$die_width - $pin_length / 2}] $y]
                set size [list $pin_length $width]
            }
            north {
                set above [expr {$layer eq "M4" ? "M5" : "M7"}]
                set x [snap_track $along $above]
                # One track below the top one: on the top track, flush with the edge, the router found no via
                # landing for a dozen pins (DRT-0255).
                set y [expr {[snap_track [expr {$die_height - $width / 2}] $layer]}]
                if {$y + $width / 2 > $die_height + 1e-6} {
                    set y [expr {$y - [lindex [dict get $tracks $layer] 1]}]
                }
                set y [expr {$y - [lindex [dict get $tracks $layer] 1]}]
                set location [list $x $y]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        puts $pin_order [format "%s %s %.3f %.3f %s" $edge $layer {*}$location $name]
    }
}

place_edge west $west
place_edge east $east
place_edge north $north
close $pin_order

# LEGALITY
set problems [check_macros $block]
if {[llength $problems]} {
    error "illegal macros: [join $problems {; }]"
}

write_db $results/2_floorplan.odb
