set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
read_db $eco_dir/5_eco_route_$round.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ROUTE_THREADS)

# area of the new wiring
set file [open $eco_dir/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file
# tiles that the new wiring crosses
# The checker's memory grows with its area, so it runs on 20 um tiles with a 1 um overlap,
# only where an ECO net has a shape.
set tile [expr {20 * $dbu}]
set tiles [dict create]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "ECO net $name is missing or unrouted"
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            for {set x [expr {([$shape xMin] - $dbu) / $tile}]} {$x <= ([$shape xMax] + $dbu) / $tile} {incr x} {
                for {set y [expr {([$shape yMin] - $dbu) / $tile}]} {$y <= ([$shape yMax] + $dbu) / $tile} {incr y} {
                    dict set tiles $x,$y 1
                }
            }
        }
    }
}

# rule check with every net regular
# The router's own checker sees the corner spacing that it skipped against held wiring.
if {[$block getGCellGrid] eq "NULL"} {
    error "no gcell grid in the routed database"
}
set report $eco_dir/reports/eco_check_$round.rpt
set all [open $report w]
foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] x y
    set box [list [expr {$x * $tile - $dbu}] [expr {$y * $tile - $dbu}] \
        [expr {($x + 1) * $tile + $dbu}] [expr {($y + 1) * $tile + $dbu}]]
    drt::check_drc -box $box -output_file $report.tile -marker_name eco_check_${x}_$y
    set file [open $report.tile]
    puts -nonewline $all [read $file]
    close $file
}
close $all
file delete $report.tile
puts "checked tiles of 20 um: [dict size $tiles]"

# markers between an ECO net and another net
# A marker with one net only is listed but not routed again. The checker gives hundreds of them
# on the base's own nets (end-of-line and jog spacing between a net's own vias), where the
# router counts none and sign-off passes, and routing such a net again draws the same jog.
set single {}
set file [open $report]
set lines [split [read $file] \n]
close $file
set markers {}
set total 0
set type ""
set sources {}
foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set type [string map {" " _} [string trim $type]]
        set sources {}
        continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
        set sources {}
        foreach source [regexp -all -inline {\S+} $text] {
            if {[string match net:* $source]} {
                lappend sources [string map {\\ ""} [string range $source 4 end]]
            }
        }
        continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            bx1 by1 bx2 by2 layer]} {
        incr total
        set eco 0
        foreach name $sources {
            if {$name in $eco_nets} {
                set eco 1
            }
        }
        if {$eco && [llength [lsort -unique $sources]] < 2} {
            lappend single [list $layer $bx1 $by1 $bx2 $by2 $type {*}$sources]
        } elseif {$eco} {
            lappend markers [list $layer [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
                [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}] $type {*}$sources]
        }
        continue
    }
    if {[string trim $line] ne ""} {
        error "unread line in $report: $line"
    }
}
set file [open $eco_dir/reports/eco_markers_$round.txt w]
foreach marker $markers {
    puts $file $marker
}
close $file
puts "round $round: $total markers in the checked area, [llength $markers] between an ECO net and another net, [llength $single] on one ECO net alone"
foreach marker $markers {
    puts "  $marker"
}
foreach marker $single {
    puts "  one net, not routed again: $marker"
}
