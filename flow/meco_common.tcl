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
