# ----------------------------------------------------------------------------
# move_pin.tcl  Moves one pin north, for the bad cases
# ----------------------------------------------------------------------------

proc move_pin_north {block name shift} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no pin $name"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pin $name has more than one shape"
    }

    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set status [[lindex $bpins 0] getPlacementStatus]
    set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    odb::dbBPin_destroy [lindex $bpins 0]

    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$corners
    $bpin setPlacementStatus $status
    set dbu [$block getDbUnitsPerMicron]
    puts "moved $name to [lmap value $corners {expr {$value / double($dbu)}}] um"
}
