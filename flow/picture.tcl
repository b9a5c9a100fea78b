# Layout picture of a level's database, about 2400 pixels on its long side
source $::env(FLOW_DIR)/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $level_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([microns [$die dx]], [microns [$die dy]]) / 2400.0}]
set name [expr {$stage eq "3_place" ? "place" : $stage}]
save_image -resolution $resolution $level_dir/$name.png
