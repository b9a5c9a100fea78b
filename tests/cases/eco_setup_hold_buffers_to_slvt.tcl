# Bad swap list for the ECO after the hold ECO: every hold buffer becomes an
# SLVT BUFx4f. Written into LEVEL_DIR beside a copy of 5_4_eco_hold.odb, it
# must stop the apply session on shift hold.
read_db $::env(LEVEL_DIR)/5_4_eco_hold.odb
set out [open $::env(LEVEL_DIR)/5_5_eco_setup_swaps.tcl w]
puts $out "set eco_swaps {"
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]} {
        puts $out "    [list [$inst getName] BUFx4f_ASAP7_75t_SL]"
    }
}
puts $out "}"
close $out
