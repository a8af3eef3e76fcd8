set checkpoint $::env(VIEW_CHECKPOINT)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
source $platform_dir/liberty_suppressions.tcl
file mkdir $view_dir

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

# parasitics
if {[file exists $build_dir/$checkpoint.spef]} {
    read_spef $build_dir/$checkpoint.spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# The timing view is written from a copy of the SDC without set_driving_cell, because
# write_timing_model would count the driving cell into every arc.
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

set ::clock_tree_built 1
set constraints [regsub -all -line {^set_driving_cell .*$} [sdc_text $::env(SDC_FILE)] ""]
set copy [open $view_dir/dgu_view.sdc w]
puts $copy $constraints
close $copy
read_sdc $view_dir/dgu_view.sdc
set name [string tolower $corner]
write_timing_model -library_name dgu_$name $view_dir/dgu_$name.lib

# abstract, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dgu.lef
}
