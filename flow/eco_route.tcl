set platform_dir $::env(PLATFORM_DIR)
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set_thread_count $::env(ROUTE_THREADS)

# design from the global route of the ECO, or from the previous round
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PNR_VTS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {$round == 1} {
    read_def $eco_dir/5_eco_grt.def
} else {
    read_def $eco_dir/5_eco_route_[expr {$round - 1}].def
}
read_guides $eco_dir/5_eco_grt.guide
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# nets of the ECO
# The first round routes every net that eco.tcl left without wiring. Later rounds route again
# the ECO nets that the check after the previous round found in a marker.
set eco_nets {}
if {$round == 1} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend eco_nets $net
    }
    set file [open $eco_dir/eco_nets.txt w]
    puts $file [join [lsort [lmap net $eco_nets {$net getName}]] \n]
    close $file
} else {
    set file [open $eco_dir/eco_nets.txt]
    set all_eco_nets [split [string trim [read $file]] \n]
    close $file
    set markers {}
    for {set previous 1} {$previous < $round} {incr previous} {
        set file [open $eco_dir/reports/eco_markers_$previous.txt]
        set last [split [string trim [read $file]] \n]
        close $file
        set markers [concat $markers $last]
    }
    set marked [dict create]
    foreach marker $last {
        foreach name [lrange $marker 6 end] {
            if {$name in $all_eco_nets} {
                dict set marked $name 1
            }
        }
    }

    # An ECO net that was in a marker after the round before as well is not cleared by
    # routing it again alone, as happens at a pin or where it moves from one held neighbour
    # to the next, so the other nets of its marker are routed again too, unless they are
    # clock nets.
    if {$round > 2} {
        set file [open $eco_dir/reports/eco_markers_[expr {$round - 2}].txt]
        set before [split [string trim [read $file]] \n]
        close $file
        set marked_before {}
        foreach marker $before {
            foreach name [lrange $marker 6 end] {
                if {$name in $all_eco_nets} {
                    lappend marked_before $name
                }
            }
        }
        foreach marker $last {
            set repeated 0
            foreach name [lrange $marker 6 end] {
                if {$name in $marked_before} {
                    set repeated 1
                }
            }
            if {!$repeated} continue
            foreach name [lrange $marker 6 end] {
                if {$name in $all_eco_nets} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
                }
                if {$net eq "NULL"} {
                    error "net $name of a repeated marker not found"
                }
                if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
                set name [$net getName]
                puts "round $round: $name routed again beside a repeated marker"
                dict set marked $name 1
                lappend all_eco_nets $name
            }
        }
        set file [open $eco_dir/eco_nets.txt w]
        puts $file [join [lsort $all_eco_nets] \n]
        close $file
    }
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        lappend eco_nets $net
    }
}
set routed [dict create]
foreach net $eco_nets {
    dict set routed [$net getName] 1
}
puts "round $round: [llength $eco_nets] ECO nets to route"

# every other net held as special wiring
# The router rips up routed nets near its markers and moves the clock trunks, so every net
# that the ECO did not change becomes a special net whose shapes are those of its routing.
# Its own routing is detached and put back afterwards, unchanged.
set held {}
set held_shapes 0
set clock_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                odb::dbSBox_create $special [$shape getTechLayer] {*}$box NONE
                if {[$net getSigType] eq "CLOCK"} {
                    lappend clock_shapes [list [$shape getTechLayer] {*}$box]
                }
            }
            incr held_shapes
        }
    }
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
}
puts "nets held: [expr {[llength $held] / 2}], shapes: $held_shapes"

# keep-out around the ECO's pins
# No obstruction below may cover a pin of an ECO net, or the router finds no access to it.
set margin [expr {[$tech getDbUnitsPerMicron]}]
set pin_boxes {}
foreach net $eco_nets {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set bin 4000
array set pin_bins {}
foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            lappend pin_bins($x,$y) $box
        }
    }
}
proc near_eco_pin {x1 y1 x2 y2} {
    global bin pin_bins
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {![info exists pin_bins($x,$y)]} continue
            foreach box $pin_bins($x,$y) {
                lassign $box p1 q1 p2 q2
                if {$p1 < $x2 && $p2 > $x1 && $q1 < $y2 && $q2 > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# tracks beside the clock wires
# A new wire beside a clock wire adds coupling and moves the arrival at every flop behind it.
# The two tracks on either side of each clock segment are obstructed on its own layer, so that
# new wires run three tracks away or more, and only the base's own neighbours stay.
set tracks 2
set obstructions {}
set skipped 0
foreach item $clock_shapes {
    lassign $item layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] < 2} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set reach [expr {$tracks * [$layer getPitchY]}]
    } else {
        set reach [expr {$tracks * [$layer getPitchX]}]
    }
    set x_mid [expr {($x1 + $x2) / 2}]
    set y_mid [expr {($y1 + $y2) / 2}]
    if {$x2 - $x1 >= $y2 - $y1} {
        set band [list [expr {$x1 - $reach}] [expr {$y_mid - $reach}] [expr {$x2 + $reach}] [expr {$y_mid + $reach}]]
    } else {
        set band [list [expr {$x_mid - $reach}] [expr {$y1 - $reach}] [expr {$x_mid + $reach}] [expr {$y2 + $reach}]]
    }
    if {[near_eco_pin {*}$band]} {
        incr skipped
        continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$band]
}
puts "clock neighbour obstructions: [llength $obstructions], left out beside ECO pins: $skipped"

# spots of the earlier rounds' markers
# The router keeps no corner spacing to special wiring, so a spot marked against a net that
# stays held is closed to the new wires of this round. A spot between nets that are routed now
# is left open, because the router sees that rule between them, and so is a spot on a pin of
# such a net, which an obstruction would cut off.
if {$round > 1} {
    set pins {}
    foreach net $eco_nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set open 0
    foreach marker $markers {
        lassign $marker layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set against_held 0
        foreach name [lrange $marker 6 end] {
            if {![dict exists $routed $name]} {
                set against_held 1
            }
        }
        set reach [$layer getPitch]
        set band [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
        set on_pin 0
        foreach pin $pins {
            lassign $pin p1 q1 p2 q2
            if {$p1 < [lindex $band 2] && $p2 > [lindex $band 0] && $q1 < [lindex $band 3] && $q2 > [lindex $band 1]} {
                set on_pin 1
            }
        }
        if {!$against_held || $on_pin} {
            incr open
            continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$band]
    }
    puts "marked spots closed: [expr {[llength $markers] - $open}], left open: $open"
}

# detailed route of the ECO nets
# The design is read from DEF, which carries no layer range, so the base's range is set again:
# without it the router took M8 for an ECO net (release-7).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $eco_dir/reports/eco_drc_$round.rpt -verbose 1

# held routing back, obstructions off
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
}

set unrouted 0
foreach net $eco_nets {
    if {[$net getWire] eq "NULL"} {
        puts "ECO net [$net getName] has no routing"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted ECO nets unrouted"
}
write_def $eco_dir/5_eco_route_$round.def
write_db $eco_dir/5_eco_route_$round.odb
