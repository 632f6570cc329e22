# ----------------------------------------------------------------------------
# routed_bad_case.tcl  Bad case: a wire in the keep-out and too much SLVT
# ----------------------------------------------------------------------------
# Writes a copy of a routed database (PLACED) with a new net whose only wire
# runs on M2 through the middle of the keep-out, and with every third
# standard cell swapped to its SLVT twin. check_floorplan.tcl must reject it
# for keep-out signal wiring and for the SLVT share.

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "6_final.odb"}]
set source [file join $::env(BUILD_DIR) $placed]
set target [file join $::env(BAD_DIR) $placed]

read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The keep-out is the region that the floorplan blocks on M1 to M3.
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "no M2 routing blockage in $source"
}

set x0 [expr {[$keepout xMin] + 1000}]
set x1 [expr {[$keepout xMax] - 1000}]
set y  [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set net [odb::dbNet_create $block bad_case_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
puts "net [$net getName]: M2 wire from $x0 to $x1 at $y (database units)"

set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[$inst isDoNotTouch] || [incr index] % 3} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL" && $twin ne $master} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

write_db $target
