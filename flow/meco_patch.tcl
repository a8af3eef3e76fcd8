set meco_dir $::env(MECO_DIR)
set start $::env(MECO_START)
read_db $start.odb
source $meco_dir/meco_patch_data.tcl
source [file dirname [info script]]/meco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $meco_dir/reports
set log [open $meco_dir/reports/meco_connections.txt w]

proc note {line} {
    global log
    puts $line
    puts $log $line
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# cells before the patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# free spare gates and the groups' tie cells
# A spare gate is free while its output drives nothing: the base gives each free output a V1 via
# and an M2 shape on a net of its own (a stub), so that a change that uses the gate keeps that
# via and adds none to the M1 mask. An output left open in the base is taken only where no gate
# with a stub is within reach. The family is read from the master.
set free_gates {}
set ties {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)x} $master -> kind]} {
        lappend ties [list $inst $kind]
        continue
    }
    if {![regexp {^(NAND2|NOR2|AND2|OR2|XOR2|INV|BUF|AOI22|OAI22)x} $master -> family]} continue
    set output_net [[output_of $inst] getNet]
    if {$output_net eq "NULL" || [is_stub $output_net]} {
        lappend free_gates [list $inst $family]
    }
}
set stubbed [llength [lmap item $free_gates {expr {[[output_of [lindex $item 0]] getNet] eq "NULL" ? [continue] : 1}}]]
note "free spare gates: [llength $free_gates], of them with a stub on the output: $stubbed, spare tie cells: [llength $ties]"
if {[llength $ties] == 0} {
    error "no spare tie cells found"
}

set touched [dict create]
set opened {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Spare cells are dont_touch, so that no repair takes them. The flag is lifted for each change
# of their connections and set again afterwards.
proc reconnect {iterm net} {
    global opened
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        touch $old
    } else {
        lappend opened $iterm
    }
    if {$net ne "NULL"} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_keep
        touch $net
    }
    $inst setDoNotTouch $keep
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    set to [expr {$net eq "NULL" ? "open" : [$net getName]}]
    note "  [$inst getName]/[[$iterm getMTerm] getName]: $from -> $to"
}

# Net of the nearest group's tie cell of a value. A tie-high cell drives only its stub until
# first used.
proc tie_net {value near} {
    global ties block
    set kind [expr {$value ? "HI" : "LO"}]
    set best ""
    foreach item $ties {
        lassign $item inst tie_kind
        if {$tie_kind ne $kind} continue
        if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no spare tie cell of value $value"
    }
    set output [output_of $best]
    if {[$output getNet] eq "NULL" || [is_stub [$output getNet]]} {
        regexp {^(spare_[0-9]+)_} [$best getName] -> group
        set net [odb::dbNet_create $block ${group}_high]
        reconnect $output $net
    }
    return [$output getNet]
}

# ties at the cut: dropped registers held at their constants, or readers of them
note "pins tied at the cut: [llength $meco_ties]"
foreach item $meco_ties {
    lassign $item reader pin value register
    set inst [$block findInst $reader]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "pin $reader/$pin of the cut is not in the design"
    }
    if {$reader eq $register} {
        note "$reader/$pin tied to $value, so that the register holds its constant of the new synthesis"
    } else {
        note "$reader/$pin read $register, tied to $value"
    }
    reconnect [$inst findITerm $pin] [tie_net $value $inst]
}

# new functions on spare gates
set new_nets 0
set used_gates {}
foreach item $meco_functions {
    lassign $item cell pin leaves alternatives register
    set target [$block findInst $cell]
    if {$target eq "NULL" || [$target findITerm $pin] eq "NULL"} {
        error "pin $cell/$pin of the cut is not in the design"
    }
    note "$cell/$pin takes the new function of $register"

    # Each leaf takes the nearest of the nets that carry it, among those routed on M2 to M5
    # only, since a net that gains a pin is routed again whole.
    set leaf_nets {}
    foreach candidates $leaves {
        set best ""
        set best_distance 0
        foreach name $candidates {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "leaf net $name is not in the design"
            }
            if {[$net getSigType] eq "CLOCK"} continue
            if {[llength [fixed_layers $net]] > 0} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} continue
            set gap [distance $driver $target]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "no net on M2 to M5 carries a leaf of $register among $candidates"
        }
        lappend leaf_nets $best
    }

    # The cheapest mapping that the free gates within reach can build, each gate on the nearest
    # free gate of its family.
    set reach [expr {30 * $dbu}]
    set open_penalty [expr {100 * $dbu}]
    set chosen ""
    set chosen_cost 0
    foreach alternative $alternatives {
        lassign $alternative gates output
        set taken {}
        set cost 0
        set feasible 1
        foreach gate $gates {
            lassign $gate gate_name family inputs
            set best ""
            set best_cost 0
            foreach item $free_gates {
                lassign $item inst inst_family
                if {$inst_family ne $family || $inst in $taken || $inst in $used_gates} continue
                set gap [distance $inst $target]
                if {$gap > $reach} continue
                if {[[output_of $inst] getNet] eq "NULL"} {
                    incr gap $open_penalty
                }
                if {$best eq "" || $gap < $best_cost} {
                    set best $inst
                    set best_cost $gap
                }
            }
            if {$best eq ""} {
                set feasible 0
                break
            }
            lappend taken $best
            incr cost $best_cost
        }
        if {$feasible && ($chosen eq "" || $cost < $chosen_cost)} {
            set chosen [list $gates $output $taken]
            set chosen_cost $cost
        }
    }
    if {$chosen eq ""} {
        error "no mapping of the new function of $register fits the free spare gates within 30 um of $cell"
    }
    lassign $chosen gates output taken
    note [format "%s/%s: %d spare gates, %.1f um from the cut in all" $cell $pin [llength $gates] \
        [expr {double(($chosen_cost % $open_penalty)) / $dbu}]]

    # outputs first, so that every reference has its net
    set refs [dict create]
    foreach gate $gates inst $taken {
        set gate_name [lindex $gate 0]
        incr new_nets
        while {[$block findNet meco_net$new_nets] ne "NULL"} {
            incr new_nets
        }
        set net [odb::dbNet_create $block meco_net$new_nets]
        dict set refs $gate_name $net
        note "[$inst getName] ([[$inst getMaster] getName]) as $gate_name [lindex $gate 1]"
        reconnect [output_of $inst] $net
        lappend used_gates $inst
    }
    set number 0
    foreach leaf $leaf_nets {
        dict set refs leaf:$number $leaf
        incr number
    }
    foreach gate $gates inst $taken {
        lassign $gate gate_name family inputs
        set pins [dict get {INV {A} BUF {A} AND2 {A B} NAND2 {A B} OR2 {A B} NOR2 {A B} XOR2 {A B}
            AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}} $family]
        foreach input $inputs input_pin $pins {
            if {[regexp {^const:([01])$} $input -> value]} {
                set net [tie_net $value $inst]
            } else {
                set net [dict get $refs $input]
            }
            reconnect [$inst findITerm $input_pin] $net
        }
    }
    if {[regexp {^const:([01])$} $output -> value]} {
        set net [tie_net $value $target]
    } else {
        set net [dict get $refs $output]
    }
    reconnect [$target findITerm $pin] $net
}

# no cell added, moved, resized or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name]} {
        note "cell added: $name"
        incr changed
    } elseif {[dict get $before $name] ne $now} {
        note "cell changed: $name [dict get $before $name] -> $now"
        incr changed
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    note "cell removed: $name"
    incr changed
}
if {$changed > 0} {
    error "the patch changed $changed cells"
}
note "cells added, moved, resized or removed: 0"

# pin landings
# Each pin of a changed net keeps the V1 via that it had in the start, on whichever net it is now.
# A pin that had no net in the start (a spare's output, or a tie-high cell's once it is used) gets
# a V1 via whose M1 enclosure lies inside the pin, on an M2 track. Each landing carries an M2
# shape of the layer's minimum area along its track (the via's enclosure and a 10 nm extension to
# one side), since the router may stack a V2 via on it and treats it as a pin. The extension
# follows the M2 that the via had in the start; where that is shorter, and at a new pin, it goes
# to a side that is clear of the M2 shapes that stay (end-to-end 31 nm, side spacing 18 nm). A new
# pin's via is also clear of the V1 cuts that stay (18 nm); among such places, one with no M2 on
# the tracks beside it, then the one nearest the pin's middle, is taken.
set via_boxes [via12_boxes]
set m2_layer [[ord::get_db_tech] findLayer M2]
set m2_grid [$block findTrackGrid $m2_layer]
if {$m2_grid eq "NULL"} {
    error "no M2 tracks in the start database"
}
set m2_tracks [lsort -integer -unique [$m2_grid getGridY]]
set pitch [$m2_layer getPitch]
lassign [dict get $via_boxes M2] m2_x1 m2_y1 m2_x2 m2_y2
set extension [landing_extension]

# shapes that stay, near the changed nets' pins
set pins {}
foreach name [dict keys $touched] {
    set pins [concat $pins [[dict get $touched $name] getITerms]]
}
bucket_pins $pins
collect_near $block $touched
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set new_landings [dict create]
set unlanded {}
foreach iterm $opened {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [pin_rects $iterm M2]] > 0} {
        note "new pin $key has its own M2 shape and V1 via"
        continue
    }
    set best [choose_landing $iterm [[$iterm getNet] getName]]
    if {$best eq ""} {
        note "new pin $key: no clear landing inside the pin"
        lappend unlanded $iterm
        continue
    }
    lassign $best beside off x y side
    dict set new_landings $key [list [list $x $y $side]]
    add_near M2 [landing_m2 $x $y $side] [[$iterm getNet] getName]
    add_near V1 [shift_box [dict get $via_boxes V1] $x $y] [[$iterm getNet] getName]
    note [format "new pin %s: landing at %.3f %.3f, M2 to the %s, M2 shapes on the tracks beside it: %d" $key \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side $beside]
}
if {[llength $unlanded] > 0} {
    error "[llength $unlanded] new pins have no clear landing inside the pin"
}

# start vias of the changed nets, by pin
# Each V1 via of a changed net lands on a pin of one of the changed nets' cells. Its place and the
# side to which its M2 reached in the start are noted before the net's wiring is taken off.
set pin_rects [dict create]
set pin_nets [dict create]
foreach name [dict keys $touched] {
    foreach iterm [[dict get $touched $name] getITerms] {
        dict set pin_rects [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_m1_rects $iterm]
        dict set pin_nets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
    }
}
set start_vias [dict create]
set crowded 0
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set m2_boxes {}
    if {[$net getWire] ne "NULL"} {
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
                    lappend m2_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach xy [net_via12s $net] {
        lassign $xy x y
        set found {}
        dict for {key rects} $pin_rects {
            if {[point_on $rects $x $y]} {
                lappend found $key
            }
        }
        if {[llength $found] != 1} {
            error [format "V1 via of %s at %.3f %.3f lands on %d pins of the changed nets" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $found]]
        }
        set left $x
        set right $x
        foreach box $m2_boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set left [expr {min($left, $x1)}]
                set right [expr {max($right, $x2)}]
            }
        }
        set need [expr {$m2_x2 + $extension}]
        set pin_net [dict get $pin_nets [lindex $found 0]]
        set sides [clear_sides $x $y $pin_net]
        if {$right - $x >= $need && "right" in $sides} {
            set side right
        } elseif {$x - $left >= $need && "left" in $sides} {
            set side left
        } elseif {[llength $sides] > 0} {
            set side [lindex $sides 0]
        } else {
            set side [expr {$right - $x >= $need || $x - $left < $need ? "right" : "left"}]
            incr crowded
            note [format "V1 via of %s at %.3f %.3f: no side is clear for its M2, which goes to the %s" \
                $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side]
        }
        add_near M2 [landing_m2 $x $y $side] $pin_net
        dict lappend start_vias [lindex $found 0] [list $x $y $side]
    }
}

# changed nets
# Every net that gained or lost a pin is routed again whole, so its old wiring must lie on
# M2 to M5, or the metal-only change would reach another mask. Its pins land as chosen above.
# A net left with one pin, whose driver nothing reads any more, keeps that pin's V1 via with
# its M2 shape as a stub, so that the M1 mask does not lose the via's enclosure.
set route_nets {}
set stub_nets {}
set stubs_taken 0
set landings {}
set outside 0
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set layers [wiring_layers $net]
    foreach layer [fixed_layers $net] {
        note "changed net $name has wiring on $layer"
        incr outside
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    note "changed net $name: $pins pins, wiring on [expr {[llength $layers] ? [join [lsort $layers] {, }] : {none}}]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$pins == 0 && [string match stub_* $name]} {
        # A stub whose output now drives a net of the change: its via is that pin's landing.
        note "stub net $name removed, its V1 via now lands the pin on its new net"
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
        incr stubs_taken
        continue
    }
    if {$pins >= 2} {
        lappend route_nets $net
        foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $start_vias $key]} {
                set source start
                set places [dict get $start_vias $key]
            } elseif {[dict exists $new_landings $key]} {
                set source new
                set places [dict get $new_landings $key]
            } elseif {[llength [pin_rects $iterm M2]] > 0} {
                # The cell draws this pin's V1 via and M2 itself, and the router reaches it on M2.
                set source m2
                set places {{- - -}}
            } else {
                error "pin $key of the changed net $name had no V1 via in the start and is not a new pin"
            }
            foreach place $places {
                lassign $place x y side
                set box [expr {$source eq "m2" ? {- - - -} : [landing_box $x $y $side]}]
                lappend landings [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y {*}$box $source]
            }
        }
    } else {
        foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $start_vias $key]} continue
            foreach place [dict get $start_vias $key] {
                lassign $place x y side
                append_landing $net [list [list $x $y]] [landing_box $x $y $side]
                lappend stub_nets $name
                note [format "changed net %s keeps the V1 via of its one pin %s at %.3f %.3f, with its M2 to the %s" \
                    $name $key [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side]
            }
        }
    }
}
if {$outside > 0} {
    error "$outside changed nets have wiring outside M2 to M5"
}
# Landings of one net on one track closer than the M2 end-to-end spacing share one M2 shape, as
# their vias shared a wire in the start.
set tracks [dict create]
set index 0
foreach landing $landings {
    lassign $landing name inst pin x y x1 y1 x2 y2 source
    if {$source ne "m2"} {
        dict lappend tracks $name,$y [list $x1 $x2 $index]
    }
    incr index
}
set joined 0
dict for {track items} $tracks {
    set group {}
    set group_x2 ""
    foreach item [concat [lsort -integer -index 0 $items] {{end end end}}] {
        lassign $item x1 x2 index
        if {$group ne "" && ($x1 eq "end" || $x1 - $group_x2 >= 31)} {
            set left [lindex $landings [lindex $group 0] 5]
            foreach member $group {
                lset landings $member 5 $left
                lset landings $member 7 $group_x2
            }
            if {[llength $group] > 1} {
                incr joined [llength $group]
            }
            set group {}
        }
        if {$x1 eq "end"} break
        if {$group eq ""} {
            set group_x2 $x2
        } else {
            set group_x2 [expr {max($group_x2, $x2)}]
        }
        lappend group $index
    }
}
note "landings that share an M2 shape with another of their net: $joined"

set file [open $meco_dir/meco_stubs.txt w]
puts $file [join [lsort -unique $stub_nets] \n]
close $file
set file [open $meco_dir/meco_landings.txt w]
foreach landing $landings {
    puts $file $landing
}
close $file
note "pin landings: [llength $landings], of them new: [llength [lsearch -all -index 9 $landings new]], on pins with their own M2: [llength [lsearch -all -index 9 $landings m2]], with M2 past the start's on either side: $crowded, stub nets of the base taken: $stubs_taken"

set file [open $meco_dir/meco_nets.txt w]
foreach net $route_nets {
    puts $file [$net getName]
}
close $file
set file [open $meco_dir/meco_spares.txt w]
foreach inst $used_gates {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
note "spare gates used: [llength $used_gates], nets to route: [llength $route_nets]"

write_route_guides $route_nets $meco_dir/5_meco_patch.guide
close $log

set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $meco_dir/5_meco_patch.v
write_def $meco_dir/5_meco_patch.def
write_db $meco_dir/5_meco_patch.odb
