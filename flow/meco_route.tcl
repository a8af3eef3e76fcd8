set platform_dir $::env(PLATFORM_DIR)
set meco_dir $::env(MECO_DIR)
set round $::env(MECO_ROUND)
set_thread_count $::env(ROUTE_THREADS)
source [file dirname [info script]]/meco_common.tcl

# design from the patch, or from the previous round with its fixed nets marked
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PNR_VTS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef

# After the last round, every net's routing is marked ROUTED again, as in the start.
if {$round eq "final"} {
    write_def_wiring $meco_dir/5_meco_route_$::env(MECO_LAST).def $meco_dir/5_meco_route.def {}
    read_def $meco_dir/5_meco_route.def
    write_db $meco_dir/5_meco_route.odb
    exit
}

set previous [expr {$round - 1}]
set fixed_names {}
if {$round == 1} {
    read_def $meco_dir/5_meco_patch.def
} else {
    set file [open $meco_dir/meco_fixed_$previous.txt]
    set fixed_names [split [string trim [read $file]] \n]
    close $file
    write_def_wiring $meco_dir/5_meco_route_$previous.def $meco_dir/5_meco_route_${round}_start.def $fixed_names
    read_def $meco_dir/5_meco_route_${round}_start.def
    file delete $meco_dir/5_meco_route_${round}_start.def
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# changed nets
# The patch left every net that it created or whose pins it changed without wiring, and the
# first round routes them all. A later round routes again the nets that the check of the
# previous round chose, with the nets that it chose to keep as fixed routing.
if {$round == 1} {
    set file [open $meco_dir/meco_nets.txt]
} else {
    set file [open $meco_dir/meco_reroute_$previous.txt]
}
set names [split [string trim [read $file]] \n]
close $file
set meco_nets {}
set routed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {$round == 1 && [$net getWire] ne "NULL"} {
        error "changed net $name still has wiring"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend meco_nets $net
    dict set routed $name 1
}
puts "round $round: changed nets to route: [llength $meco_nets], nets kept as fixed routing: [llength $fixed_names]"
if {$round == 1} {
    file copy -force $meco_dir/meco_nets.txt $meco_dir/meco_route_nets.txt
    read_guides $meco_dir/5_meco_patch.guide
} else {
    write_route_guides $meco_nets $meco_dir/5_meco_route_$round.guide
    read_guides $meco_dir/5_meco_route_$round.guide
}

# fill out for the route
# Fill carries only supply rails on M1, which the grid draws anyway, yet it is most of the
# instances that every router pass reads. It is taken out and put back in its places after.
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend supplies [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [$inst getSourceType] $supplies]
    odb::dbInst_destroy $inst
}
puts "fill cells taken out: [llength $fill]"

# area of the changed nets
# Only wiring within 10 um of a changed net's pins can meet the new wires, so nets outside
# that area are held without shapes, which keeps the router's memory to that of a small block.
set margin [expr {10 * $dbu}]
set area_x1 [[$block getDieArea] xMax]
set area_y1 [[$block getDieArea] yMax]
set area_x2 [[$block getDieArea] xMin]
set area_y2 [[$block getDieArea] yMin]
foreach net $meco_nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set area_x1 [expr {min($area_x1, [$box xMin] - $margin)}]
        set area_y1 [expr {min($area_y1, [$box yMin] - $margin)}]
        set area_x2 [expr {max($area_x2, [$box xMax] + $margin)}]
        set area_y2 [expr {max($area_y2, [$box yMax] + $margin)}]
    }
    if {[llength [$net getBTerms]] > 0} {
        error "changed net [$net getName] reaches a port"
    }
}
puts [format "routing area: %.1f %.1f to %.1f %.1f um" [expr {double($area_x1) / $dbu}] [expr {double($area_y1) / $dbu}] \
    [expr {double($area_x2) / $dbu}] [expr {double($area_y2) / $dbu}]]

# every other net held as special wiring
# As in the I/O ECO, the router would rip up routed nets near its markers, so each unchanged net
# becomes a special net with the shapes of its own routing that fall in the area. Its routing is
# detached and put back afterwards, unchanged. Nets without wiring are held too, or the router
# wires a port that nothing inside reads. Fixed nets stay regular, so that the router keeps its
# corner spacing to them as well.
set held {}
set held_shapes 0
set clock_shapes {}
set fixed [dict create]
foreach name $fixed_names {
    dict set fixed $name 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $fixed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
        $net setSpecial
        lappend held $net NULL
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape xMax] < $area_x1 || [$shape xMin] > $area_x2 || [$shape yMax] < $area_y1 || [$shape yMin] > $area_y2} continue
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
puts "nets held: [expr {[llength $held] / 2}], shapes in the area: $held_shapes"

# tracks beside the clock wires
# A new wire beside a clock wire adds coupling and moves the arrival at every flop behind it, so
# the two tracks on either side of each clock segment are obstructed on its own layer. A band
# over a changed net's cell is left open, or the router finds no access to its pins.
set pin_boxes {}
set pin_margin $dbu
foreach net $meco_nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
            [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
}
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
    set open 0
    foreach pin $pin_boxes {
        lassign $pin p1 q1 p2 q2
        if {$p1 < [lindex $band 2] && $p2 > [lindex $band 0] && $q1 < [lindex $band 3] && $q2 > [lindex $band 1]} {
            set open 1
            break
        }
    }
    if {$open} {
        incr skipped
        continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$band]
}
puts "clock neighbour obstructions: [llength $obstructions], left out beside changed pins: $skipped"

# detailed route of the changed nets on M2 to M5
# The layer range is stored in the database, and the router's checker later cuts off every port
# above it, so the base's range is put back.
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set_routing_layers -signal M2-M5
detailed_route -output_drc $meco_dir/reports/meco_route_drc_$round.rpt -verbose 1
$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer

# held routing back, obstructions off
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

# fill back in its places
foreach item $fill {
    lassign $item name master x y orient status source supplies
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    foreach {pin net} $supplies {
        [$inst findITerm $pin] connect $net
    }
}

# changed nets routed, and what the router left
set unrouted 0
foreach net $meco_nets {
    if {[$net getWire] eq "NULL"} {
        puts "changed net [$net getName] has no routing"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted changed nets unrouted"
}
set violations 0
if {[file exists $meco_dir/reports/meco_route_drc_$round.rpt]} {
    set file [open $meco_dir/reports/meco_route_drc_$round.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "round $round: router violations left: $violations"
write_def $meco_dir/5_meco_route_$round.def
write_db $meco_dir/5_meco_route_$round.odb
