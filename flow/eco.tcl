set checkpoint 6_final
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing_report.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
set summary $eco_dir/reports/eco_timing.txt
file delete $summary

# base timing on the ECO budgets
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_timing "base on the ECO budgets" $summary

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Every cell of the base is locked, so that only the cells that follow the moved pins, and
# any that the repair adds or resizes, are placed again.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# dictionary pins to the west half of the south edge
# Each pin keeps its layer and its position along the edge, so the bit order and the spacing
# are those of the base.
set moved_nets {}
set moved_cells {}
foreach bterm [$block getBTerms] {
    if {![string match dict_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set width [expr {double([$box getDX]) / $dbu}]
    set depth [expr {double([$box getDY]) / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$depth / 2}]] \
        -pin_size [list $width $depth] -force_to_die_boundary
    set net [$bterm getNet]
    lappend moved_nets $net

    # The port's buffers sit in the channel under the old pin. Each buffer of the chain from
    # the pin goes to the same place in the channel of the south row, which mirrors the
    # north row about the middle of the core. The register or gate at the end stays.
    set iterms [lmap iterm [$net getITerms] {expr {$iterm}}]
    while {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} break
        lassign [$inst getLocation] inst_x inst_y
        set height [[$inst getMaster] getHeight]
        $inst setPlacementStatus PLACED
        $inst setLocation $inst_x [expr {[$core yMin] + [$core yMax] - $inst_y - $height}]
        lappend moved_cells $inst
        if {[$bterm getIoType] eq "OUTPUT"} {
            set next [[$inst findITerm A] getNet]
        } else {
            set next [[$inst findITerm Y] getNet]
        }
        lappend moved_nets $next
        set iterms {}
        foreach iterm [$next getITerms] {
            if {$iterm ne [$inst findITerm A] && $iterm ne [$inst findITerm Y]} {
                lappend iterms $iterm
            }
        }
    }
}
puts "dictionary ports moved: [llength [lsearch -all -inline -glob [lmap b [$block getBTerms] {$b getName}] dict_*]], port cells moved: [llength $moved_cells]"

detailed_placement

# drivers of the lengthened nets
# A buffer that followed its pin south can be left driving loads at the far side of the core.
# Only the nets of the moved cells are repaired, so every other net is dont_touch meanwhile.
set repaired [dict create]
foreach net $moved_nets {
    dict set repaired [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $repaired [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
# The repair works to 30% below the slew limit and 10% below the capacitance limit. The
# estimate from placement runs short of the routed slew on these nets, which cross the core
# from the south edge on M3 to M5: the nets from the input buffers of two moved dictionary
# ports to their loads in the north half were estimated at 272.7 and 270.8 ps and reached
# 352.7 and 338.0 ps once routed, 1.29 times the estimate (release-7, with a margin of 10%).
repair_design -slew_margin 30 -cap_margin 10
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $masters $name]} {
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend moved_nets [$iterm getNet]
        }
    }
}
puts "repair of the moved nets: $added cells added, $resized resized"
detailed_placement
foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "pins moved, global route" $summary

# The router runs in a session of its own that reads the design from DEF, because with clock
# nets held as special nets it crashed while writing pin access back into this database.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
write_guides $eco_dir/5_eco_grt.guide
write_def $eco_dir/5_eco_grt.def
write_db $eco_dir/5_eco_grt.odb
