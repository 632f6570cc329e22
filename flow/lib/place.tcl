# ----------------------------------------------------------------------------
# place.tcl  Electrical and timing repair, detailed placement
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/spares.tcl

set start [clock seconds]

open_database 3_1_global_place.odb
read_corners
read_sdc constraints/flow.sdc
set_wire_parasitics
set_routing_settings
set_dont_use_cells

# ----------------------------------------------------------------------------
# Tie cells and port buffers
# ----------------------------------------------------------------------------
foreach tie_master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set tie_pin [expr {[string match TIELO* $tie_master] ? "L" : "H"}]
    if {[llength [get_cells -quiet -filter "ref_name == $tie_master" *]]} {
        repair_tie_fanout -separation 0.5 */$tie_master/$tie_pin
    }
}
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
# Before tie repair every constant output's buffer shared one tie net, so the
# placer pulled them together, far from their ports, and their wires to the
# east edge broke the slew limit once routed. Each such buffer and its tie
# cell move beside their port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master_name [[$driver getMaster] getName]
        lappend chain $driver
        if {[string match TIE* $master_name] || ![string match BUF* $master_name]} break
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain] || ![string match TIE* [[[lindex $chain end] getMaster] getName]]} continue
    foreach inst $chain {
        $inst setLocation $x $y
    }
    incr moved
}
puts "Constant outputs placed beside their ports: $moved"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# After tie repair, so that each group keeps its one tie cell.
place_spare_cells [ord::get_db_block]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at the slow corner, then hold at both with the clock still ideal.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# No optimize_mirroring here or after the tree. It gained 0.6% of wire length
# a stage, but after the tree it flipped 16,778 cells in one run of revision A
# and 16,779 in another from the same database, so no clean run repeated the
# signed-off layout.
detailed_placement
check_placement -verbose

# Repair adds buffers, ties and hold cells with loose supply pins.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_database 3_place.odb
stage_time place $start
