# Clock uncertainty check: reads a level's SDC in the mode in MODE on the
# database in CHECK_ODB, with the slow libraries, and fails when a clock, a
# pin or a clock pair gets -setup or -hold alone (sdc_uncertainty_guard.tcl).
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] sdc_uncertainty_guard.tcl]

foreach name {CHECK_ODB MODE SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL uncertainty: $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL uncertainty: no database $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
read_libs SS
uncertainty_guard_start
if {[catch {read_mode_sdc $::env(MODE)} message]} {
    catch {uncertainty_guard_finish}
    puts "FAIL uncertainty ($design $::env(MODE)): $message"
    exit 1
}
lassign [uncertainty_guard_verdict "$design $::env(MODE), [file tail $::env(SDC_FILE)]"] ok line
puts $line
exit [expr {$ok ? 0 : 1}]
