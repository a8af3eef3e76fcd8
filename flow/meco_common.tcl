# The router's layers of the metal-only change, and the cuts between them and to the pins.
set free_layers {M2 M3 M4 M5}
set free_cuts {V1 V2 V3 V4}

# Routing and cut layers of a net's wiring.
proc wiring_layers {net} {
    set layers [dict create]
    if {[$net getWire] eq "NULL"} {
        return {}
    }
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
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        dict set layers [[$box getTechLayer] getName] 1
                    }
                }
            } else {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

# Layers of a net's wiring that the metal-only change may not redraw.
proc fixed_layers {net} {
    global free_layers free_cuts
    return [lmap layer [wiring_layers $net] {
        expr {$layer in [concat $free_layers $free_cuts] ? [continue] : $layer}
    }]
}

# Route guides of nets: the gcells of their pins on M1 and the box around their pins, one gcell
# wider, on M2 to M5, so that the router stays on the layers of the change.
proc write_route_guides {nets file_name} {
    global free_layers
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set file [open $file_name w]
    foreach net $nets {
        set pins {}
        set x1 [$die xMax]
        set y1 [$die yMax]
        set x2 [$die xMin]
        set y2 [$die yMin]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [grid_below $grid_x [$box xMin]] [grid_below $grid_y [$box yMin]] \
                [grid_above $grid_x [$box xMax] [$die xMax]] [grid_above $grid_y [$box yMax] [$die yMax]]]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        puts $file [$net getName]
        puts $file "("
        foreach pin [lsort -unique $pins] {
            puts $file "$pin M1"
        }
        set box [list [grid_below $grid_x [expr {$x1 - $step}]] [grid_below $grid_y [expr {$y1 - $step}]] \
            [grid_above $grid_x [expr {$x2 + $step}] [$die xMax]] [grid_above $grid_y [expr {$y2 + $step}] [$die yMax]]]
        foreach layer $free_layers {
            puts $file "$box $layer"
        }
        puts $file ")"
    }
    close $file
}

proc grid_below {lines value} {
    set result [lindex $lines 0]
    foreach line $lines {
        if {$line <= $value} {
            set result $line
        }
    }
    return $result
}

proc grid_above {lines value last} {
    foreach line $lines {
        if {$line >= $value} {
            return $line
        }
    }
    return $last
}

# Copy of a DEF in which the routing of the named nets is FIXED and that of every other net is
# ROUTED. The router reads FIXED routing as wiring that it must keep and check against.
proc write_def_wiring {source target fixed_names} {
    set fixed [dict create]
    foreach name $fixed_names {
        dict set fixed $name 1
    }
    set input [open $source]
    set output [open $target w]
    set in_nets 0
    set net ""
    while {[gets $input line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            regexp {^\s*- (\S+)} $line -> net
            if {[regexp {^(\s*\+ )(ROUTED|FIXED)( .*)$} $line -> head type tail]} {
                set line $head[expr {[dict exists $fixed $net] ? "FIXED" : "ROUTED"}]$tail
            }
        }
        puts $output $line
    }
    close $input
    close $output
}

# Pin landings
# Every ASAP7 cell pin is on M1, and a V1 via on it carries an M1 enclosure that can reach past
# the pin's shapes. So that the metal-only change leaves the merged M1 mask as it is, each pin of
# a changed net keeps the V1 via that it had in the start, and a pin that had none (a spare's
# output) gets one whose M1 enclosure lies inside the pin. The patch writes these landings, and
# the route stands each in for its pin by a port on the via's M2 shape.

# Shapes of the V1 via onto pins, on M1, V1 and M2, around its origin.
proc via12_boxes {} {
    set via [[ord::get_db_tech] findVia VIA12]
    if {$via eq "NULL"} {
        error "the technology has no via VIA12"
    }
    set boxes [dict create]
    foreach box [$via getBoxes] {
        dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {M1 V1 M2} {
        if {![dict exists $boxes $layer]} {
            error "VIA12 has no shape on $layer"
        }
    }
    return $boxes
}

proc shift_box {box x y} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
}

# Shapes of a cell pin on a layer, in the block's coordinates (cells stand R0, MX, MY or R180).
proc pin_rects {iterm layer_name} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "[$inst getName] stands $orient"
    }
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            lappend rects [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
        }
    }
    return $rects
}

proc pin_m1_rects {iterm} {
    set rects [pin_rects $iterm M1]
    if {[llength $rects] == 0} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no M1 shape"
    }
    return $rects
}

proc point_on {rects x y} {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

proc box_inside {rects box} {
    lassign $box a1 b1 a2 b2
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$a1 >= $x1 && $a2 <= $x2 && $b1 >= $y1 && $b2 <= $y2} {
            return 1
        }
    }
    return 0
}

# V1 vias onto M1 in a net's wiring, as {x y} pairs.
proc net_via12s {net} {
    set vias {}
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ne "M1"} continue
            if {[$via getName] ne "VIA12"} {
                error "net [$net getName] lands on M1 with the via [$via getName]"
            }
            lappend vias [$shape getViaXY]
        }
    }
    return $vias
}

# How far a landing's M2 reaches past its via's enclosure to one side, so that the M2 shape
# alone has the layer's minimum area.
proc landing_extension {} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m2 [$tech findLayer M2]
    set length [expr {int(ceil(double([$m2 getArea]) * $dbu * $dbu / [$m2 getWidth])) + 1}]
    lassign [dict get [via12_boxes] M2] x1 y1 x2 y2
    return [expr {max(0, $length - ($x2 - $x1))}]
}

# The M2 shape of a landing at x y whose M2 reaches to a side.
proc landing_box {x y side} {
    set extension [landing_extension]
    lassign [shift_box [dict get [via12_boxes] M2] $x $y] x1 y1 x2 y2
    if {$side eq "right"} {
        return [list $x1 $y1 [expr {$x2 + $extension}] $y2]
    } elseif {$side eq "left"} {
        return [list [expr {$x1 - $extension}] $y1 $x2 $y2]
    }
    error "no side $side for a landing"
}

# Landings appended to a net's wiring: V1 vias onto M1 at the given places, and an M2 wire along
# the track that covers the landings' M2 shape.
proc append_landing {net places box} {
    set tech [ord::get_db_tech]
    set half_width [expr {[[$tech findLayer M2] getWidth] / 2}]
    lassign $box x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    if {$y2 - $y1 != 2 * $half_width} {
        error "a landing's M2 shape on [$net getName] is not one M2 wide"
    }
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
    } else {
        $encoder append $wire
    }
    foreach place $places {
        lassign $place x via_y
        if {$via_y != $y || $x - $x1 < $half_width || $x2 - $x < $half_width} {
            error "a landing via of [$net getName] lies outside its M2 shape"
        }
        $encoder newPath [$tech findLayer M1] ROUTED
        $encoder addPoint $x $via_y
        $encoder addTechVia [$tech findVia VIA12]
    }
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [expr {$x1 + $half_width}] $y
    $encoder addPoint [expr {$x2 - $half_width}] $y
    $encoder end
}
