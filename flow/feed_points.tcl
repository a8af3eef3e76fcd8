set build_dir $::env(BUILD_DIR)
set checkpoint [expr {[info exists ::env(FEED_CHECKPOINT)] ? $::env(FEED_CHECKPOINT) : "2_pdn"}]
read_db $build_dir/$checkpoint.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# bump sites
# Each rail has a square grid of 16 um bumps at a 50 um pitch, and the VSS grid is offset by
# half a pitch in both directions. Both grids are centred on the die, so each rail gets
# three columns and four rows.
set pitch 50.0
set pad 16.0
set x0 [expr {($die_width - 2.5 * $pitch) / 2}]
set y0 [expr {($die_height - 3.5 * $pitch) / 2}]
set sites [dict create VDD {} VSS {}]
foreach {net offset} {VDD 0.0 VSS 0.5} {
    for {set column 0} {$column < 3} {incr column} {
        for {set row 0} {$row < 4} {incr row} {
            dict lappend sites $net [list [expr {$x0 + ($column + $offset) * $pitch}] [expr {$y0 + ($row + $offset) * $pitch}]]
        }
    }
}

# A bump feeds every M9 strap of its rail that runs under its pad, at the pad's centre line.
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    set points {}
    foreach site [dict get $sites $net] {
        lassign $site x y
        set fed 0
        foreach strap $straps {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2 || $y < $low || $y > $high} continue
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
            incr fed
        }
        if {$fed == 0} {
            error [format "no %s strap under the bump at %.1f, %.1f" $net $x $y]
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
