set platform_dir $::env(PLATFORM_DIR)
set meco_dir $::env(MECO_DIR)
set round $::env(MECO_ROUND)
set_thread_count $::env(ROUTE_THREADS)
source [file dirname [info script]]/meco_common.tcl

# design from the patch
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

# Every round routes all changed nets from the patch. Every other net is held as special wiring
# below: the router neither checks against nor keeps a regular net's FIXED routing that it has no
# guide for (a first try that kept the other nets of the changed cells so crossed one of them on
# M3), and routing again only the marked nets, against the others' landings held as wiring, left
# the router with violations that it can't mend and ran it out of memory.
read_def $meco_dir/5_meco_patch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# changed nets
# The patch left every net that it created or whose pins it changed without wiring.
set file [open $meco_dir/meco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set meco_nets {}
set routed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        error "changed net $name still has wiring"
    }
    lappend meco_nets $net
    dict set routed $name 1
}
puts "round $round: changed nets to route: [llength $meco_nets]"
file copy -force $meco_dir/meco_nets.txt $meco_dir/meco_route_nets.txt
read_guides $meco_dir/5_meco_patch.guide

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
# wires a port that nothing inside reads.
set held {}
set held_shapes 0
set clock_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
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

# pin landings
# Each pin of a changed net is taken off its net and stood in for by a port on the M2 shape of its
# landing's V1 via, with the via's cut as an obstruction, so that the router reaches the pin only
# there. The pins and the vias are put back after the route.
set via_boxes [via12_boxes]
set file [open $meco_dir/meco_landings.txt]
set landing_lines [split [string trim [read $file]] \n]
close $file
set landings [dict create]
foreach line $landing_lines {
    lassign $line net_name inst_name pin_name x y x1 y1 x2 y2 source
    dict lappend landings $inst_name/$pin_name [list $net_name $x $y [list $x1 $y1 $x2 $y2] $source]
}
set standins {}
set ports [dict create]
set port_count 0
set cuts {}
foreach net $meco_nets {
    foreach iterm [$net getITerms] {
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $landings $key]} {
            error "pin $key of the changed net [$net getName] has no landing"
        }
        if {[lindex [dict get $landings $key] 0 4] eq "m2"} continue
        foreach landing [dict get $landings $key] {
            lassign $landing net_name x y box source
            if {$net_name ne [$net getName]} {
                error "the landing of $key is on $net_name, not on [$net getName]"
            }
            # one port for each M2 shape, shared by the landings on it
            if {![dict exists $ports [$net getName] $box]} {
                set port [odb::dbBTerm_create $net meco_landing_[incr port_count]]
                if {$port eq "NULL"} {
                    error "port meco_landing_$port_count could not be created"
                }
                $port setSigType SIGNAL
                $port setIoType INOUT
                set port_pin [odb::dbBPin_create $port]
                odb::dbBox_create $port_pin [$tech findLayer M2] {*}$box
                $port_pin setPlacementStatus FIRM
                dict set ports [$net getName] $box $port
            }
            lappend cuts [odb::dbObstruction_create $block [$tech findLayer V1] {*}[shift_box [dict get $via_boxes V1] $x $y]]
        }
        set inst [$iterm getInst]
        set keep [$inst isDoNotTouch]
        set net_keep [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $keep
        $net setDoNotTouch $net_keep
        lappend standins [list $net $iterm [dict get $landings $key]]
    }
}
set count 0
dict for {name boxes} $ports {
    incr count [dict size $boxes]
}
puts "round $round: pins stood in for by their landings: [llength $standins], ports: $count"

# detailed route of the changed nets on M2 to M5
# The layer range is stored in the database, and the router's checker later cuts off every port
# above it, so the base's range is put back.
# The router keeps no corner spacing to held wiring, so the checker may mark a changed net beside
# a held one. A later round blocks each place that the checks of the rounds before it marked,
# 20 nm round the marker on its layer, and routes all changed nets again.
set marker_blocks {}
set grow [expr {$dbu / 50}]
for {set earlier 1} {$earlier < $round} {incr earlier} {
    set file [open $meco_dir/reports/meco_markers_$earlier.txt]
    set marker_lines [split [string trim [read $file]] \n]
    close $file
    foreach line $marker_lines {
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "marker on an unknown layer: $line"
        }
        lappend marker_blocks [odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
            [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
    }
}
puts "round $round: places of earlier rounds' markers blocked: [llength $marker_blocks]"
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set_routing_layers -signal M2-M5
detailed_route -output_drc $meco_dir/reports/meco_route_drc_$round.rpt -verbose 1
foreach obstruction $marker_blocks {
    odb::dbObstruction_destroy $obstruction
}
$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer

# pins back on their nets, with the landings' V1 vias and M2 shapes
dict for {name boxes} $ports {
    dict for {box port} $boxes {
        odb::dbBTerm_destroy $port
    }
}
foreach cut $cuts {
    odb::dbObstruction_destroy $cut
}
set shapes [dict create]
foreach item $standins {
    lassign $item net iterm places
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    set net_keep [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep
    $net setDoNotTouch $net_keep
    foreach place $places {
        lassign $place net_name x y box source
        dict lappend shapes [list [$net getName] $box] [list $x $y]
    }
}
dict for {key places} $shapes {
    lassign $key name box
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    append_landing $net $places $box
}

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
