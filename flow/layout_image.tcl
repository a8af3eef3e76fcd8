read_db $::env(BUILD_DIR)/$::env(IMAGE_CHECKPOINT).odb

# The GUI leaves out cells smaller than a pixel, so the picture is drawn from the database:
# cell area per 1 um bin in grey, macros in green, soft keep-outs in blue, pins in red and
# spare cells in yellow.
# Fillers and taps are left out, so that a filled database shows its logic.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die dx]) / $dbu))}]
set rows [expr {int(ceil(double([$die dy]) / $dbu))}]
set scale 3

# cell area per bin
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} continue
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]
    set key $x,$y
    if {![info exists area($key)]} {
        set area($key) 0.0
    }
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# colour of each bin, row 0 at the top
set background [binary format c3 {16 16 16}]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set pixel($x,$y) $background
    }
}

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    for {set x [expr {[$box xMin] / $dbu}]} {$x < [$box xMax] / $dbu} {incr x} {
        for {set y [expr {[$box yMin] / $dbu}]} {$y < [$box yMax] / $dbu} {incr y} {
            set pixel($x,[expr {$rows - 1 - $y}]) [binary format c3 {20 40 90}]
        }
    }
}

foreach key [array names area] {
    lassign [split $key ,] x y
    set level [expr {min(255, int(50 + 300 * $area($key)))}]
    if {$level > 127} {
        set level [expr {$level - 256}]
    }
    set pixel($x,[expr {$rows - 1 - $y}]) [binary format c3 [list $level $level $level]]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $dbu}]} {$x < [$box xMax] / $dbu} {incr x} {
        for {set y [expr {[$box yMin] / $dbu}]} {$y < [$box yMax] / $dbu} {incr y} {
            set pixel($x,[expr {$rows - 1 - $y}]) [binary format c3 {-126 -56 120}]
        }
    }
}

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set pixel($x,[expr {$rows - 1 - $y}]) [binary format c3 {-16 -56 0}]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {min($columns - 1, ([$box xMin] + [$box xMax]) / 2 / $dbu)}]
        set y [expr {min($rows - 1, ([$box yMin] + [$box yMax]) / 2 / $dbu)}]
        set pixel($x,[expr {$rows - 1 - $y}]) [binary format c3 {-36 40 40}]
    }
}

# PNG rows, each bin repeated scale times
set raw ""
for {set y 0} {$y < $rows} {incr y} {
    set line [binary format c 0]
    for {set x 0} {$x < $columns} {incr x} {
        append line [string repeat $pixel($x,$y) $scale]
    }
    append raw [string repeat $line $scale]
}

proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set header [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]
set image [binary format c8 {-119 80 78 71 13 10 26 10}]
append image [png_chunk IHDR $header]
append image [png_chunk IDAT [zlib compress $raw 9]]
append image [png_chunk IEND ""]
set file [open $::env(BUILD_DIR)/$::env(IMAGE_NAME).png wb]
puts -nonewline $file $image
close $file
