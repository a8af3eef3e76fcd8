set checkpoint 3_1_global
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# group contents
# Kinds with their masters. The SLVT twins are there because a metal-only change can't
# change a cell's threshold. Inputs are tied low, outputs left open here; after routing,
# flow/stubs.tcl gives each free output a V1 via and M2 stub on a net of its own.
set gate_kinds {
    nand2   NAND2x1_ASAP7_75t_L
    nor2    NOR2x1_ASAP7_75t_L
    inv0    INVx1_ASAP7_75t_L
    inv1    INVx2_ASAP7_75t_L
    aoi22   AOI22x1_ASAP7_75t_L
    oai22   OAI22x1_ASAP7_75t_L
    xor2    XOR2x2_ASAP7_75t_L
    and2    AND2x2_ASAP7_75t_L
    or2     OR2x2_ASAP7_75t_L
    buf     BUFx4_ASAP7_75t_L
    nand2s  NAND2x1_ASAP7_75t_SL
    nor2s   NOR2x1_ASAP7_75t_SL
    invs    INVx1_ASAP7_75t_SL
}
set flop_master SDFHx1_ASAP7_75t_L
set flops_per_group 2

foreach {kind name} [concat $gate_kinds [list flop $flop_master tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L]] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spare master $name not found"
    }
}

# middle band between the two SRAM rows
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
if {[llength $srams] != 10} {
    error "expected 10 SRAMs, found [llength $srams]"
}

# group sites
# A 6 x 5 grid over the band puts every point within about 15 um of a grid group.
set sites {}
set columns 6
set rows 5
set width [expr {double([$core dx]) / $columns}]
set height [expr {double($band_high - $band_low) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list grid \
            [expr {round([$core xMin] + ($column + 0.5) * $width)}] \
            [expr {round($band_low + ($row + 0.5) * $height)}] clk]
    }
}

# One group at each SRAM's channel mouth, in front of the macro's address pins, 2 um into
# the band and 4 um to the macro side of its pin edge, so that it stays out of the channel.
set mouth_depth [expr {round(2.0 * $dbu)}]
set mouth_offset [expr {round(4.0 * $dbu)}]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    lassign [[$sram findITerm clk] getAvgXY] - pin_x pin_y
    set box [$sram getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {$pin_x - $mouth_offset}]
    } else {
        set x [expr {$pin_x + $mouth_offset}]
    }
    if {[$box yMin] == [$core yMin]} {
        set y [expr {$band_low + $mouth_depth}]
    } else {
        set y [expr {$band_high - $mouth_depth}]
    }
    lappend sites [list mouth $x $y clk]
}

# Two groups beside the register block have their flops on reg_clk, so that the register
# side can also gain state in metal.
set register_x 0
set register_y 0
set register_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[clock_source $inst] ne "reg_clk"} continue
    lassign [$inst getLocation] x y
    incr register_x $x
    incr register_y $y
    incr register_flops
}
if {$register_flops == 0} {
    error "no reg_clk flops found"
}
set register_x [expr {$register_x / $register_flops}]
set register_y [expr {$register_y / $register_flops}]
foreach side {-1 1} {
    lappend sites [list register $register_x [expr {$register_y + $side * round(3.0 * $dbu)}] reg_clk]
}

# clock nets of the ports
set clock_nets [dict create]
foreach port {clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        error "clock port $port has no net"
    }
    dict set clock_nets $port $net
}

# Cells of a group are placed in rows of about 6 um around the site, and the detailed placer
# legalizes them with the rest of the design.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_span [expr {round(6.0 * $dbu)}]
proc place_group {insts x y} {
    global row_height row_span block
    set core [$block getCoreArea]
    set x [expr {$x - $row_span / 2}]
    set y [expr {$y - $row_height - ($y - $row_height - [$core yMin]) % $row_height}]
    set start $x
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $start + $row_span} {
            set x $start
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $cell_width
    }
}

set spare_insts {}
set spare_nets {}
set map [open $build_dir/spares.txt w]
puts $map "# group kind x_um y_um clock cells"
set index 0
set cells 0
foreach site $sites {
    lassign $site kind x y domain
    set prefix [format "spare_%02d" $index]

    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$tie_low findITerm L] connect $low_net
    set insts [list $tie_low $tie_high]

    foreach {name master} $gate_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low_net
            }
        }
        lappend insts $inst
    }
    for {set flop 0} {$flop < $flops_per_group} {incr flop} {
        set inst [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop$flop]
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect [dict get $clock_nets $domain]
        lappend insts $inst
    }

    lappend spare_insts {*}$insts
    lappend spare_nets $low_net

    place_group $insts $x $y
    puts $map [format "%s %s %.2f %.2f %s %d" $prefix $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain [llength $insts]]
    incr cells [llength $insts]
    incr index
}
close $map

# Gates and ties are kept from repair and resizing, and only after their supplies are
# connected, since global_connect passes over dont_touch cells. Flops stay free for the tree
# builder, which stops on a dont_touch sink.
global_connect
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spare groups $index, spare cells $cells"
write_db $build_dir/3_1_spares.odb
