# ----------------------------------------------------------------------------
# ci_check.tcl  Gate on the globally placed design, one mode
# ----------------------------------------------------------------------------
# Run with MODE=flow, func or shift. Fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected
# supply.

source flow/lib/common.tcl

set mode $::env(MODE)
set failures 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

open_database 3_1_global_place.odb
read_corners
set_wire_parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {.*(STA-036[0-9]|STA-047[0-9]|not found|no valid objects).*} $sdc_log]
verdict [expr {[llength $unmatched] == 0}] "sdc $mode" \
    "[llength $unmatched] unmatched object lists in constraints/$mode.sdc"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# A bounded asynchronous input (set_max_delay with no input delay) is reported
# unconstrained by check_setup, so an endpoint with a finite max-delay path is
# accepted.
#
# In shift mode the clock gates pass scan_clk because its constraints leave
# scan_en free. A case analysis of 1 on scan_en stops OpenSTA's clock at every
# gate, and the gated registers' pins would then fail here as unconstrained.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
set open {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
        if {[$path_end slack] < 1e29} {
            set bounded 1
        }
    }
    if {!$bounded} {
        lappend open $name
    }
}
verdict [expr {[llength $open] == 0}] "unconstrained $mode" \
    "[llength $open] endpoints [lrange $open 0 9]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad "$name off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict [expr {[llength $macros] == 18 && [llength $bad] == 0}] "macros" \
    "[llength $macros] macros, [llength $bad] faults [lrange $bad 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS, and each net's grid is
# one connected piece. The chip's pads are not in the block, so the grid is
# checked without terminals.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend loose [$iterm getName]
        }
    }
}
verdict [expr {[llength $loose] == 0}] "supply pins" "[llength $loose] unconnected [lrange $loose 0 4]"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]}]
    verdict $ok "grid $net" [expr {$ok ? "connected" : $message}]
}

if {$failures} {
    puts "ci_check $mode: $failures failures"
    exit 1
}
puts "ci_check $mode: clean"
