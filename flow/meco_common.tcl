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

# Clearance of landings
# A landing is placed clear of the M2 and V1 shapes that stay near it. They are gathered in
# buckets of 1 um around the pins concerned (globals near, buckets and bucket of the caller),
# each tagged with its net, so that shapes of the landing's own net don't count. The shapes are
# those of the wiring, special wiring included, and the cells' own M2 and V1: pin shapes, tagged
# with the pin's net, and obstructions, tagged with the cell.
proc keep_near {layer box net} {
    global buckets bucket
    if {$layer ni {M2 V1}} return
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
            if {[dict exists $buckets $bx,$by]} {
                add_near $layer $box $net
                return
            }
        }
    }
}

# A shape added to the list of a layer (global near) and to the index of its buckets
# (global near_index), by which the shapes around a place are found.
proc add_near {layer box net} {
    global near near_index bucket
    lappend box $net
    dict lappend near $layer $box
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
            dict lappend near_index $layer,$bx,$by $box
        }
    }
}

# Shapes of a layer in the buckets that a box, one bucket wider, reaches.
proc near_box {layer box} {
    global near_index bucket
    lassign $box x1 y1 x2 y2
    set found {}
    for {set bx [expr {$x1 / $bucket - 1}]} {$bx <= $x2 / $bucket + 1} {incr bx} {
        for {set by [expr {$y1 / $bucket - 1}]} {$by <= $y2 / $bucket + 1} {incr by} {
            if {[dict exists $near_index $layer,$bx,$by]} {
                lappend found {*}[dict get $near_index $layer,$bx,$by]
            }
        }
    }
    return [lsort -unique $found]
}

proc keep_via_near {via x y net} {
    foreach box [$via getBoxes] {
        keep_near [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $net
    }
}

# A master's box in the block's coordinates (cells stand R0, MX, MY or R180).
proc inst_box {inst box} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "[$inst getName] stands $orient"
    }
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$orient in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
}

# The M2 and V1 shapes of the standard cells that stand in the buckets.
proc keep_cells_near {block} {
    global buckets bucket
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set inside 0
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket && !$inside} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                if {[dict exists $buckets $bx,$by]} {
                    set inside 1
                    break
                }
            }
        }
        if {!$inside} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set tag [expr {$net eq "NULL" ? "pin:[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL"} continue
                    keep_near [$layer getName] [inst_box $inst $shape] $tag
                }
            }
        }
        foreach shape [$master getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            keep_near [$layer getName] [inst_box $inst $shape] inst:[$inst getName]
        }
    }
}

# Shapes among boxes that come closer to a box than grow_x and grow_y, leaving out those of a
# net and one shape given as self.
proc overlaps {boxes box grow_x grow_y {net ""} {self ""}} {
    lassign $box a1 b1 a2 b2
    set count 0
    foreach other $boxes {
        if {$net ne "" && [lindex $other 4] eq $net} continue
        if {[lrange $other 0 3] eq $self} continue
        lassign $other x1 y1 x2 y2
        if {$x1 < $a2 + $grow_x && $x2 > $a1 - $grow_x && $y1 < $b2 + $grow_y && $y2 > $b1 - $grow_y} {
            incr count
        }
    }
    return $count
}

# Shapes that stand diagonally to a box, closer than the corner spacing in both directions.
proc corners_near {boxes box spacing {net ""} {self ""}} {
    lassign $box a1 b1 a2 b2
    set count 0
    foreach other $boxes {
        if {$net ne "" && [lindex $other 4] eq $net} continue
        if {[lrange $other 0 3] eq $self} continue
        lassign $other x1 y1 x2 y2
        set dx [expr {max($x1 - $a2, $a1 - $x2)}]
        set dy [expr {max($y1 - $b2, $b1 - $y2)}]
        if {$dx >= 0 && $dy >= 0 && $dx < $spacing && $dy < $spacing} {
            incr count
        }
    }
    return $count
}

proc landing_m2 {x y side} {
    return [landing_box $x $y $side]
}

# Sides to which a landing's M2 can extend clear of other nets' shapes that stay and of the
# landings taken: end-to-end spacing 31 nm, side spacing 18 nm, corner spacing 20 nm.
proc clear_sides {x y net} {
    set own [shift_box [dict get [via12_boxes] M2] $x $y]
    set sides {}
    foreach side {right left} {
        set box [landing_m2 $x $y $side]
        set m2s [near_box M2 $box]
        if {[overlaps $m2s $box 31 18 $net $own] == 0 && [corners_near $m2s $box 20 $net $own] == 0} {
            lappend sides $side
        }
    }
    return $sides
}

# A net that carries only the V1 via and M2 shape put on a free spare output in the base.
proc is_stub {net} {
    if {$net eq "NULL" || ![string match stub_* [$net getName]]} {
        return 0
    }
    return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

# Buckets of 1 um around pins, 0.25 um wider than each pin (globals buckets and bucket).
proc bucket_pins {iterms} {
    global buckets bucket
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bucket $dbu
    set reach [expr {$dbu / 4}]
    set buckets [dict create]
    foreach iterm $iterms {
        set box [$iterm getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bucket}]} {$bx <= ([$box xMax] + $reach) / $bucket} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bucket}]} {$by <= ([$box yMax] + $reach) / $bucket} {incr by} {
                dict set buckets $bx,$by 1
            }
        }
    }
}

# M2 and V1 shapes in the buckets (global near): special wiring, wiring and the cells' own. Of a
# net named in the dictionary changed, only the V1 vias onto M1 stay, as landings or stubs.
proc collect_near {block changed} {
    global near near_index
    set near [dict create M2 {} V1 {}]
    set near_index [dict create]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    keep_via_near $via {*}[$sbox getViaXY] [$net getName]
                } else {
                    keep_near [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \
                        [$net getName]
                }
            }
        }
        if {[$net getWire] eq "NULL"} continue
        set is_changed [dict exists $changed [$net getName]]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$is_changed && [[$via getBottomLayer] getName] ne "M1"} continue
                    keep_via_near $via {*}[$shape getViaXY] [$net getName]
                } elseif {!$is_changed} {
                    keep_near [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                        [$net getName]
                }
            }
        }
    }
    keep_cells_near $block
}

# A V1 via for a pin that has none, whose M1 enclosure lies inside the pin, on an M2 track
# (global m2_tracks), clear of the M2 shapes that stay (end-to-end 31 nm, side 18 nm) and of
# the V1 cuts (18 nm), with an M2 shape of minimum area to a clear side. Among such places, one
# with the fewest M2 shapes on the tracks beside it, then the one nearest the pin's middle, is
# taken. Returns {beside offset x y side}, or an empty list.
proc choose_landing {iterm net_name} {
    global m2_tracks
    set via_boxes [via12_boxes]
    set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
    set rects [pin_m1_rects $iterm]
    set pin_box [$iterm getBBox]
    set around [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set m2s [near_box M2 $around]
    set v1s [near_box V1 $around]
    set best ""
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        foreach y $m2_tracks {
            if {$y < $y1 || $y > $y2} continue
            if {![box_inside $rects [shift_box [dict get $via_boxes M1] $x $y]]} continue
            set m2 [shift_box [dict get $via_boxes M2] $x $y]
            set v1 [shift_box [dict get $via_boxes V1] $x $y]
            if {[overlaps $m2s $m2 31 18] > 0 || [overlaps $v1s $v1 18 18] > 0} continue
            if {[corners_near $m2s $m2 20] > 0} continue
            set sides [clear_sides $x $y $net_name]
            if {[llength $sides] == 0} continue
            set beside [overlaps $m2s $m2 31 [expr {$pitch + 9}]]
            set box [$iterm getBBox]
            set off [expr {abs(2 * $y - [$box yMin] - [$box yMax])}]
            if {$best eq "" || $beside < [lindex $best 0] || ($beside == [lindex $best 0] && $off < [lindex $best 1])} {
                set best [list $beside $off $x $y [lindex $sides 0]]
            }
        }
    }
    return $best
}
