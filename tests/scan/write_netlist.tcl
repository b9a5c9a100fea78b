# Verilog netlist of a stitched or final database, without taps and fill
read_db $::env(NETLIST_ODB)
set physical {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
