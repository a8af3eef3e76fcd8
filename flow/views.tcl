set checkpoint $::env(VIEW_CHECKPOINT)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
source $platform_dir/liberty_suppressions.tcl
file mkdir $view_dir $work_dir

# one corner a session
# With both corners loaded the fast view would take the slow clock-to-output delays.
set lib_dir $platform_dir/lib/NLDM
set vt_names [dict create L LVT R RVT SL SLVT]
foreach vt $::env(PNR_VTS) {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/$checkpoint.odb

# parasitics, read again after the constraints are cleared
proc read_parasitics {} {
    global build_dir checkpoint platform_dir
    if {[file exists $build_dir/$checkpoint.spef]} {
        read_spef $build_dir/$checkpoint.spef
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
}
read_parasitics

# A constraint file that sources another one from its own folder is expanded in place.
proc sdc_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {^source \[file join \[file dirname \[info script\]\] (\S+)\]$}
    while {[regexp -line -indices $pattern $text line name]} {
        set included [sdc_text [file join [file dirname $path] [string range $text {*}$name]]]
        set text [string replace $text {*}$line $included]
    }
    return $text
}

# input transitions of the hand-off drivers
set constraints [sdc_text $::env(SDC_FILE)]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
set loads [regexp -all -inline -line {^set_load .*$} $constraints]
set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
foreach line $drivers {
    eval $line
}
set transitions [dict create]
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set slews {}
    foreach edge {rise fall} {
        lappend slews [sta::time_sta_ui [$vertex slew $edge max]]
    }
    dict set transitions [get_full_name $port] $slews
}
foreach clock {clk reg_clk} {
    puts [format {%s: model characterized at %.1f ps rise, %.1f ps fall} $clock {*}[dict get $transitions $clock]]
}

# The model is written from a copy without drivers, loads and derates, so that it carries no
# OCV. write_timing_model would count a driver into every arc, and it adds the load again
# through its output tables.
# Its clock tree and check arcs are scalars, so every input is given the transition of its
# driver instead. OpenSTA can't remove a driver, so the session is cleared first.
sta::clear_sta
read_parasitics
dict for {port_name slews} $transitions {
    lassign $slews rise fall
    set_input_transition -rise $rise [get_ports $port_name]
    set_input_transition -fall $fall [get_ports $port_name]
}
set ::clock_tree_built 1
set name [string tolower $corner]
set copy_path $work_dir/view_${mode}_$name.sdc
set copy [open $copy_path w]
puts $copy [regsub -all -line {^(set_driving_cell|set_load|set_timing_derate) .*$} $constraints ""]
close $copy
read_sdc $copy_path

# timing model, and the abstract from the functional session at SS
set library [expr {$mode eq "func" ? "dgu_$name" : "dgu_${mode}_$name"}]
write_timing_model -library_name $library $view_dir/$library.lib
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dgu.lef
}

# early clock-to-output delays
# write_timing_model takes every clock-to-output table from the late analysis, which makes hold
# at the chip optimistic. The early model is a copy in which each of those tables is moved by the
# early minus the late arrival at its port, as found here without drivers, loads or derates.
sta::find_timing_cmd 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set shifts [dict create]
foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        set arrivals {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path eq "NULL"} continue
            set start [get_full_name [lindex [$path pins] end]]
            if {$start ni $clock_ports} {
                error "$port_name is reached from $start, which the early model does not cover"
            }
            lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
        if {[llength $arrivals] == 2} {
            dict set shifts $port_name $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
        } elseif {[llength $arrivals] == 1} {
            error "$port_name has only one of the early and late $edge arrivals"
        }
    }
}

# The copy is edited as text, which relies on write_timing_model putting one table on a line.
set file [open $view_dir/$library.lib]
set late [split [read $file] "\n"]
close $file
set early {}
set pin ""
set type ""
set table ""
set moved [dict create]
foreach line $late {
    if {[regexp {^library \((\S+)\) \{$} $line -> library_name]} {
        if {$library_name ne $library} {
            error "$view_dir/$library.lib names the library $library_name"
        }
        set line "library (${library}_early) \{"
    } elseif {[regexp {^\s*pin\("(\S+)"\) \{$} $line -> pin]} {
        set type ""
        set table ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|\S+_transition|\S+_constraint)\(\S+\) \{$} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]
              && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $shifts $pin $edge]} {
            error "no early arrival for the $edge clock-to-output table of $pin"
        }
        set shift [dict get $shifts $pin $edge]
        set numbers {}
        foreach value [split $values ","] {
            lappend numbers [format %.5f [expr {[string trim $value] + $shift}]]
        }
        set line "$head[join $numbers ,]$tail"
        dict lappend moved $pin $edge
    }
    lappend early $line
}
if {![string match "library (${library}_early)*" [lindex $early 0]]} {
    error "$view_dir/$library.lib does not begin with its library name"
}
dict for {port_name edges} $shifts {
    set tables [expr {[dict exists $moved $port_name] ? [dict get $moved $port_name] : {}}]
    if {[lsort $tables] ne [lsort [dict keys $edges]]} {
        error "$port_name: clock-to-output tables moved for {$tables}, early arrivals for {[dict keys $edges]}"
    }
}
set largest [lindex [lsort -real [concat {*}[lmap edges [dict values $shifts] {dict values $edges}]]] 0]
puts [format {%s: clock-to-output of %d outputs moved, by down to %.2f ps} ${library}_early [dict size $moved] $largest]
set file [open $view_dir/${library}_early.lib w]
puts -nonewline $file [join $early "\n"]
close $file

# The drivers, loads and derates are set again for the hand-off constraints. A driver takes precedence
# over the input transition, which is left out of the written SDC.
foreach line [concat $drivers $loads $derates] {
    eval $line
}

# Port delays that count from a register clock pin are turned into plain numbers at this
# corner, so that the SDC can be read without the block's clock tree. The pin is chosen again
# here because the clock port's driver moves every arrival.
set raw_path $work_dir/view_${mode}_${name}_written.sdc
write_sdc -no_timestamp $raw_path
set file [open $raw_path]
set written [split [read $file] "\n"]
close $file

set arrivals [dict create]
foreach clock {clk reg_clk} {
    lassign [at_mean_arrival $clock] -> clock_name -> pin
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL"} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set arrivals $clock $side [sta::time_sta_ui [$path arrival]]
    }
    puts "$clock: port delays count from [get_full_name $pin] at\
        [format {%.2f} [dict get $arrivals $clock min]] (early) and\
        [format {%.2f} [dict get $arrivals $clock max]] (late)"
}

# statements, with continuation lines joined
set statements {}
set pending ""
foreach line $written {
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1]
        continue
    }
    lappend statements [regsub -all {\s+} "$pending$line" " "]
    set pending ""
}

# Crossing exceptions that write_sdc spells out flop by flop are given as the clock's
# registers again, so that they stay short and match nothing on the timing model.
set register_lists [dict create]
foreach clock {clk reg_clk} {
    set names {}
    foreach register [all_registers -clock $clock] {
        lappend names [get_full_name $register]
    }
    dict set register_lists [lsort $names] $clock
}
set list_pattern {\[list((?: \[get_cells \{[^\}]+\}\])+)\]}
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?( -add_delay)? -reference_pin \[get_pins \{\S+\}\] (\[get_ports \{\S+\}\])$}
set lines {}
foreach statement $statements {
    if {[regexp {^(current_design|set_input_transition) } $statement]} continue
    if {[regexp -indices $list_pattern $statement]} {
        foreach {whole cells} [regexp -all -inline $list_pattern $statement] {
            set names [lsort [regsub -all {\[get_cells \{([^\}]+)\}\]} [string trim $cells] {\1}]]
            if {[dict exists $register_lists $names]} {
                set statement [string map [list $whole "\[all_registers -clock [dict get $register_lists $names]\]"] $statement]
            }
        }
    }
    if {![string match *-reference_pin* $statement]} {
        lappend lines $statement
        continue
    }
    if {![regexp $delay_pattern $statement -> command delay clock side add port]} {
        error "unexpected reference pin in: $statement"
    }
    set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
    foreach side $sides {
        set arrival [dict get $arrivals $clock $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend lines [format {%s %.3f -clock [get_clocks {%s}] -%s -add_delay %s} $command $value $clock $side $port]
    }
}

# hand-off constraints
set file [open $view_dir/dgu_${mode}_$name.sdc w]
puts $file "set_units -time ps -capacitance fF"
puts $file [join $lines "\n"]
close $file
