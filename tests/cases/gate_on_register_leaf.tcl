# ----------------------------------------------------------------------------
# gate_on_register_leaf.tcl  Bad case of the tree stage's port budget
# ----------------------------------------------------------------------------
# Opens the tree stage's database, measures the port budget as the stage
# does, then moves the clock pin of the ingress input gate from its trunk
# onto the nearest leaf net of the free registers, as the clock-pin slew
# repair of run 38 did, and measures again. The gate's 192 config_wdata
# registers on the input link then come late, and clock_budget_write must
# stop with its over-limit error. The database is not saved.
#
# Environment: BUILD_DIR (the revision's build folder), BAD_DIR (reports).

source flow/lib/common.tcl
source flow/lib/stage.tcl
source flow/lib/post_cts.tcl
source flow/lib/clock.tcl
source flow/lib/clock_eco.tcl

set gate_name u_ingress.u_gate_input.u_icg

open_timed_database 4_cts.odb
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set block [ord::get_db_block]

set widest [clock_budget $block "tree database as the stage wrote it"]
clock_budget_write [file join $env(BAD_DIR) clock_budget_good.txt] $widest
puts [format "tree database: widest port register %.1f ps, within the budget" [expr {$widest * 1e12}]]

set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
    error "no instance $gate_name"
}
set pin [$gate findITerm CLK]
set trunk [$pin getNet]
lassign [clock_eco_xy $pin] x y
set best ""
foreach leaf [clock_eco_leaf_nets $block] {
    if {[clock_eco_drives_buffers $leaf] || [clock_eco_root $leaf] ne "port"} continue
    if {[branch_root $leaf [clock_eco_free_root $block]] ne [clock_eco_free_root $block]} continue
    lassign [[[clock_eco_driver $leaf] findITerm Y] getAvgXY] - lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
    }
}
if {$best eq ""} {
    error "no register leaf of the free registers found"
}
set leaf [lindex $best 0]
puts "bad case: $gate_name/CLK moved from [$trunk getName] to the register leaf [$leaf getName]"
$pin disconnect
$pin connect $leaf
estimate_parasitics -placement

set widest [clock_budget $block "bad case: $gate_name on register leaf [$leaf getName]"]
clock_budget_write [file join $env(BAD_DIR) clock_budget_bad.txt] $widest
puts [format "bad case: widest port register %.1f ps, and the budget passed it" [expr {$widest * 1e12}]]
exit 1
