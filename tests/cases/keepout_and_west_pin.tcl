# ----------------------------------------------------------------------------
# keepout_and_west_pin.tcl  Bad case: B's keep-out and one west pin
# ----------------------------------------------------------------------------
# Writes a copy of revision B's floorplan database whose keep-out, the
# placement blockage and the M1 to M3 routing blockages, is taken from B's own
# height (44.55 um in place of A's 52.65 um), and in which desc_data[100]
# sits 0.48 um (ten M4 tracks) further north. The rows stay cut as for A's
# keep-out. check_floorplan.tcl must reject the copy on the keep-out size and
# on the pins against A, and on nothing else.

source flow/lib/floorplan.tcl
source tests/cases/move_pin.tcl

set source [file join $::env(BUILD_DIR) 2_floorplan.odb]
set target [file join $::env(BAD_DIR) 2_floorplan.odb]
set moved  {desc_data[100]}

read_db $source
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Keep-out from B's own height
# ----------------------------------------------------------------------------
set height [dbu [snap_up [expr {$plan(keepout_height) * [um [[$block getDieArea] yMax]]}] $plan(row_height)]]

set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0 && ![$blockage isSoft]} {
        set keepout $blockage
    }
}
if {$keepout eq ""} {
    error "no hard placement blockage at the origin in $source"
}
set right [[$keepout getBBox] xMax]
set top [[$keepout getBBox] yMax]
odb::dbBlockage_destroy $keepout
odb::dbBlockage_create $block 0 0 $right $height

set tech [[ord::get_db] getTech]
set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list 0 0 $right $top]} continue
    lappend layers [[$box getTechLayer] getName]
    odb::dbObstruction_destroy $obstruction
}
if {[lsort $layers] ne {M1 M2 M3}} {
    error "keep-out routing blockages in $source are on '$layers', not M1 to M3"
}
foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $right $height
}
puts [format "keep-out from %.3f to %.3f um high" [um $top] [um $height]]

# ----------------------------------------------------------------------------
# West pin ten tracks north
# ----------------------------------------------------------------------------
set shift [dbu 0.48]
move_pin_north $block $moved $shift

write_db $target
