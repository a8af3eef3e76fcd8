set checkpoint 5_2_repair
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/meco_common.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/stubs.txt w]

proc note {line} {
    global report
    puts $line
    puts $report $line
}

# Via stubs on the free spare outputs
# Every ASAP7 cell pin is on M1, and a V1 via on it draws an M1 enclosure. A metal-only change
# that connects a free spare output would add that enclosure to the M1 mask, which such a change
# must leave as it is. So each spare output that drives nothing (the gates' and the tie-high
# cells') gets its V1 via now, after routing: a via whose M1 enclosure lies inside the pin, on an
# M2 track, with an M2 shape of the layer's minimum area, clear of the wiring and of the cells'
# own M2 and V1 shapes. The via and shape are the regular wiring of a net of their own, named
# stub_<cell>_<pin>, which nothing reads. A metal-only change takes the via over as the pin's
# landing and routes from its M2 (flow/meco_patch.tcl). The choice of place is that of a new
# pin's landing in the metal-only patch (choose_landing in flow/meco_common.tcl).
set outputs {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            lappend outputs $iterm
        }
    }
}
note "free spare outputs: [llength $outputs]"
if {[llength $outputs] == 0} {
    error "no free spare outputs found"
}

set m2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
if {$m2_grid eq "NULL"} {
    error "no M2 tracks in the database"
}
set m2_tracks [lsort -integer -unique [$m2_grid getGridY]]
set via_boxes [via12_boxes]
bucket_pins $outputs
collect_near $block [dict create]
note "M2 shapes near them: [llength [dict get $near M2]], V1 cuts and shapes: [llength [dict get $near V1]]"

set placed {}
set unplaced {}
foreach iterm [lsort -command {apply {{a b} {
        string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]}}} $outputs] {
    set inst [$iterm getInst]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    set name stub_[$inst getName]_[[$iterm getMTerm] getName]
    if {[llength [pin_rects $iterm M2]] > 0} {
        note "$key: the cell draws the pin's own V1 via and M2, no stub needed"
        continue
    }
    set best [choose_landing $iterm $name]
    if {$best eq ""} {
        note "$key: no clear place for a stub inside the pin, left open"
        lappend unplaced $key
        continue
    }
    lassign $best beside off x y side
    set net [odb::dbNet_create $block $name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep
    $net setDoNotTouch 1
    append_landing $net [list [list $x $y]] [landing_m2 $x $y $side]
    add_near M2 [landing_m2 $x $y $side] $name
    add_near V1 [shift_box [dict get $via_boxes V1] $x $y] $name
    lappend placed $net
    note [format "%s: stub %s at %.3f %.3f, M2 to the %s, M2 shapes on the tracks beside it: %d" $key $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side $beside]
}

# rule check around the stubs
# The router's own check runs over the 20 um tiles that hold stubs, and any marker that names a
# stub net removes that stub, whose output is then left open. A marker that names no stub is the
# routing's own and is only counted here; sign-off judges the layout.
set tile [expr {20 * $dbu}]
set tiles [dict create]
foreach net $placed {
    set box [[lindex [$net getITerms] 0] getBBox]
    dict set tiles [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}] 1
}
set marked [dict create]
set markers 0
set rpt $build_dir/reports/stubs_drc.rpt
foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] tx ty
    drt::check_drc -box [list [expr {$tx * $tile - $dbu}] [expr {$ty * $tile - $dbu}] \
        [expr {($tx + 1) * $tile + $dbu}] [expr {($ty + 1) * $tile + $dbu}]] -output_file $rpt
    if {![file exists $rpt]} {
        error "the rule check wrote no report for tile $key"
    }
    set file [open $rpt]
    set text [read $file]
    close $file
    set parsed 0
    foreach {whole type srcs bbox} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        incr parsed
        incr markers
        foreach name [regexp -all -inline {net:stub_[^ ]+} $srcs] {
            set name [string range $name 4 end]
            dict set marked [string map {\\ {}} $name] 1
            note "marker at a stub: $type, $srcs, $bbox"
        }
    }
    # Every marker of the report must be read, or a stub in one could stay.
    set listed [llength [regexp -all -inline {violation type:} $text]]
    if {$parsed != $listed} {
        error "tile $key: $listed markers in the report, $parsed read"
    }
}
note "tiles checked: [dict size $tiles], markers: $markers, stubs in a marker: [dict size $marked]"
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "stub net $name of a marker not found"
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    lappend unplaced [$inst getName]/[[$iterm getMTerm] getName]
    odb::dbWire_destroy [$net getWire]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $keep
    odb::dbNet_destroy $net
    note "stub $name removed, its output left open"
}
note "stubs: [expr {[llength $placed] - [dict size $marked]}], free spare outputs left open: [llength $unplaced]"
close $report
write_db $build_dir/5_3_stubs.odb
