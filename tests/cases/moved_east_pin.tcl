# ----------------------------------------------------------------------------
# moved_east_pin.tcl  Bad case: one east pin of revision B moved
# ----------------------------------------------------------------------------
# Writes a copy of a final database in which hdr_data[100] sits 0.48 um
# (ten M4 tracks) further north. compare_pins.tcl must reject it.

source tests/cases/move_pin.tcl

set source $::env(PINS_SOURCE)
set copy   $::env(PINS_COPY)
set moved  {hdr_data[100]}

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round(0.48 * $dbu)}]

move_pin_north $block $moved $shift

write_db $copy
