# Tap cells

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/2_3_pins.odb

# Cut the rows around the macros and place taps with the kit's own script
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

write_db $flow_dir/2_4_tapcell.odb
