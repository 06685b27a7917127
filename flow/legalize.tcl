# Legal places for cells that a step added, such as the scan stitch's buffers
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(STAGE_IN)

source flow/padding.tcl
source flow/eco_room.tcl
pad_eco_room $eco_room_padding
detailed_placement
check_placement
global_connect

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
