# Placed partition views for early work at the top: abstract LEF and a timing model of one corner
source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
read_db $level_dir/3_place.odb
read_libs $corner

# write_timing_model would count the clock port's driving cell into every
# arc, so we read the SDC without its set_driving_cell lines
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_mode_sdc views
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_placement_rc
estimate_parasitics -placement

set views_dir $level_dir/placed_views
file mkdir $views_dir
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# Before the partition has a clock tree its clock nets are unbuffered, and
# the model's clock tree arcs carry several ns of latency. While the top is
# timed with ideal clocks, we drop those arcs so that the partition's
# registers are ideal too, as our own are.
if {$::env(VIEW_CLOCKS) eq "ideal"} {
    set handle [open $lib_file r]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set dropped 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq "timing() \{" &&
            [regexp {timing_type : (min|max)_clock_tree_path;} [join [lrange $lines $i [expr {$i + 3}]]]]} {
            set depth 0
            for {} {$i < [llength $lines]} {incr i} {
                set text [lindex $lines $i]
                incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
                if {$depth == 0} {
                    break
                }
            }
            incr dropped
            continue
        }
        lappend kept $line
    }
    set handle [open $lib_file w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "dropped $dropped clock tree arcs from $lib_file"
}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
