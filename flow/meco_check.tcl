set meco_dir $::env(MECO_DIR)
set round $::env(MECO_ROUND)
read_db $meco_dir/5_meco_route_$round.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ROUTE_THREADS)

# Fill carries only supply rails, which the grid draws anyway, so it stays out of the check.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}

set file [open $meco_dir/meco_route_nets.txt]
set meco_nets [split [string trim [read $file]] \n]
close $file

# Nets left with one pin keep its V1 via with an M2 stub that the patch drew. They are checked
# with the routed nets, but can't be routed again.
set file [open $meco_dir/meco_stubs.txt]
set stub_nets [split [string trim [read $file]] \n]
close $file
set meco_nets [concat $meco_nets $stub_nets]

# tiles that the new wiring crosses
# As for the I/O ECO, the checker runs on 20 um tiles with a 1 um overlap, only where a changed
# net has a shape, since its memory grows with its area.
set tile [expr {20 * $dbu}]
set tiles [dict create]
foreach name $meco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "changed net $name is missing or unrouted"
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
if {[$block getGCellGrid] eq "NULL"} {
    error "no gcell grid in the routed database"
}
set report $meco_dir/reports/meco_check_$round.rpt
set all [open $report w]
foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] x y
    set box [list [expr {$x * $tile - $dbu}] [expr {$y * $tile - $dbu}] \
        [expr {($x + 1) * $tile + $dbu}] [expr {($y + 1) * $tile + $dbu}]]
    drt::check_drc -box $box -output_file $report.tile -marker_name meco_check_${x}_$y
    set file [open $report.tile]
    puts -nonewline $all [read $file]
    close $file
}
close $all
file delete $report.tile
puts "checked tiles of 20 um: [dict size $tiles]"

# markers on the changed nets
# The checker also marks the base's own nets (end-of-line and jog spacing between a net's own
# vias, which the router and sign-off pass). Only markers that name a changed net count.
set file [open $report]
set lines [split [read $file] \n]
close $file
set total 0
set marked {}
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
                lappend sources [string range $source 4 end]
            }
        }
        continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer]} {
        incr total
        foreach name $sources {
            if {$name in $meco_nets} {
                lappend marked [list $layer $x1 $y1 $x2 $y2 $type {*}$sources]
                break
            }
        }
        continue
    }
    if {[string trim $line] ne ""} {
        error "unread line in $report: $line"
    }
}
set marked [lsort -unique $marked]

# nets of the next round
# The changed nets in a marker, for the record; the next round routes all changed nets again,
# with the marked places blocked.
set reroute [dict create]
set stub_markers 0
foreach marker $marked {
    foreach name [lrange $marker 6 end] {
        if {$name in $stub_nets} {
            incr stub_markers
        } elseif {$name in $meco_nets} {
            dict set reroute $name 1
        }
    }
}
set file [open $meco_dir/meco_reroute_$round.txt w]
puts $file [join [dict keys $reroute] \n]
close $file

set file [open $meco_dir/reports/meco_markers_$round.txt w]
foreach marker $marked {
    puts $file $marker
}
close $file
puts "round $round: markers in the checked area: $total, on changed nets: [llength $marked], nets to route again: [dict size $reroute]"
foreach marker $marked {
    puts "  $marker"
}
if {$stub_markers > 0} {
    error "$stub_markers markers on the M2 stubs of nets left with one pin"
}
