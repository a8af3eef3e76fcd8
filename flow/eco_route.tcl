set platform_dir $::env(PLATFORM_DIR)
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(ROUTE_THREADS)

# design from the global route of the ECO
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(PNR_VTS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $eco_dir/5_eco_grt.def
read_guides $eco_dir/5_eco_grt.guide
set block [ord::get_db_block]

# clock nets held as special wiring
# The router rips up routed nets near its remaining markers from its fourth pass on, and a
# rerouted clock net moves the arrival at its flops. Each clock net is therefore turned into a
# special net whose shapes are those of its routing, which the router keeps as fixed, and its
# own routing is detached and put back afterwards.
set clock_wires {}
set clock_shapes 0
set widened 0

# Shapes of every clock net, in 2 um bins for the overlap test below.
set bin 2000
set shapes {}
array set binned {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lappend shapes [list $net via [$shape getTechVia] {*}[$shape getViaXY]]
                continue
            }
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend shapes [list $net segment $layer {*}$box]
            lassign $box x1 y1 x2 y2
            for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
                for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                    lappend binned([$layer getName],$x,$y) [list $net {*}$box]
                }
            }
        }
    }
}

# The root and trunk nets carry the tree's double spacing rule, which the router does not apply
# to special wiring. Their segments on M4 and above, where nearly all of them run, are widened
# by the extra spacing across their run, unless that would touch another clock net, so that
# new wires keep the base's distance from them. Below M4 the widening took pin access away.
foreach item $shapes {
    lassign $item net kind object
    if {[llength [$net getSWires]] == 0} {
        odb::dbSWire_create $net ROUTED
    }
    set special [lindex [$net getSWires] 0]
    if {$kind eq "via"} {
        lassign [lrange $item 3 4] via_x via_y
        odb::dbSBox_create $special $object $via_x $via_y NONE
        incr clock_shapes
        continue
    }
    lassign [lrange $item 3 6] x1 y1 x2 y2
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$object getRoutingLevel] >= 4 && [$rule getLayerRule $object] ne "NULL"} {
        set extra [expr {[[$rule getLayerRule $object] getSpacing] - [$object getSpacing]}]
        if {$x2 - $x1 > $y2 - $y1} {
            set wide [list $x1 [expr {$y1 - $extra}] $x2 [expr {$y2 + $extra}]]
        } else {
            set wide [list [expr {$x1 - $extra}] $y1 [expr {$x2 + $extra}] $y2]
        }
        lassign $wide w1 v1 w2 v2
        set clear 1
        for {set x [expr {$w1 / $bin}]} {$x <= $w2 / $bin && $clear} {incr x} {
            for {set y [expr {$v1 / $bin}]} {$y <= $v2 / $bin && $clear} {incr y} {
                if {![info exists binned([$object getName],$x,$y)]} continue
                foreach other $binned([$object getName],$x,$y) {
                    lassign $other other_net o1 p1 o2 p2
                    if {$other_net ne $net && $o1 < $w2 && $o2 > $w1 && $p1 < $v2 && $p2 > $v1} {
                        set clear 0
                        break
                    }
                }
            }
        }
        if {$clear} {
            lassign $wide x1 y1 x2 y2
            incr widened
        }
    }
    odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
    incr clock_shapes
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend clock_wires $net $wire
}
puts "clock nets held: [expr {[llength $clock_wires] / 2}], shapes: $clock_shapes, widened for spacing: $widened"

# No moved pin may lie on a held clock shape, since the router could not clear it.
set blocked 0
foreach bterm [$block getBTerms] {
    if {![string match dict_* [$bterm getName]]} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach {net wire} $clock_wires {
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia] || [$box getTechLayer] ne [$pin_box getTechLayer]} continue
                if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
                    && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
                    puts "[$bterm getName] lies on clock net [$net getName]"
                    incr blocked
                }
            }
        }
    }
}
if {$blocked > 0} {
    error "$blocked moved pins lie on clock routing"
}

# detailed route of the changed nets
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1

# clock routing back
foreach {net wire} $clock_wires {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $eco_dir/reports/eco_antennas.rpt

# The clock routing is back, and a last route in flow/eco_clean.tcl mends what the router
# could not see against the held shapes.
write_db $eco_dir/5_eco_route.odb
