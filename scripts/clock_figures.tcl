# ----------------------------------------------------------------------------
# clock_figures.tcl  Clock figures of a final database on its extracted wires
# ----------------------------------------------------------------------------
# The tree stage reports the register clock arrival and the SRAM clock lead
# on its estimated wires (reports/cts.txt). This reads the same figures on
# the final database with the SPEF of the hand-off views (make views), so
# that the routed tree is measured: register mean, earliest and latest
# arrival and their spread at SS and FF, and the least and most lead of the
# SRAM clock pins on the register mean. The design plan (section on the
# clock tree) asks for at least the lead that the SRAM inputs need, which
# scripts/sram_lead_need.py derives from sign-off's hold slack, and builds
# the branch to a least lead of at least 31 ps at FF; the INFO line
# compares the least lead with those 31 ps. This is a report and not a
# check: sign-off judges the clocks (port-register skew, clock-pin slew),
# and the lead is the plan's figure, given as measured.

source flow/lib/common.tcl
source flow/lib/post_cts.tcl
source flow/lib/clock.tcl

set report $::env(CLOCK_REPORT)
open_timed_database 6_final.odb
set block [ord::get_db_block]
set spef [file join $build_dir views [$block getName].spef]
if {![file exists $spef]} {
    error "no SPEF of the final database at $spef: run make views first"
}
read_sdc_on_parasitics [list read_both_corners $spef]

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sram_pins $iterm
        }
    }
}
if {[llength $sram_pins] != 18} {
    error "[llength $sram_pins] SRAM clock pins found, 18 expected"
}

set figures [clock_figures $sram_pins]
set channel [open $report w]
puts $channel "Clock figures of $::env(REV), $build_dir/6_final.odb with $spef"
puts $channel ""
foreach corner {slow fast} {
    set mean [dict get $figures $corner mean]
    foreach {label value} [list \
        "register mean arrival (ps)" $mean \
        "register earliest (ps)" [dict get $figures $corner min] \
        "register latest (ps)" [dict get $figures $corner max] \
        "register arrival spread (ps)" [expr {[dict get $figures $corner max] - [dict get $figures $corner min]}] \
        "SRAM lead on the mean, least (ps)" [dict get $figures $corner lead_min] \
        "SRAM lead on the mean, most (ps)" [dict get $figures $corner lead_max]] {
        puts $channel [format "%-42s %10s" "$corner: $label" [picoseconds $value]]
    }
}
puts $channel [format "%-42s %10d" "register clock pins" [dict get $figures registers]]
puts $channel [format "%-42s %10d" "SRAM clock pins" [llength $sram_pins]]
puts $channel ""
set lead [expr {[dict get $figures fast lead_min] * 1e12}]
puts $channel [format "INFO SRAM lead at FF: %.1f ps least, %s the plan's 31 ps" $lead \
    [expr {$lead >= 31.0 ? "meets" : "below"}]]
close $channel
puts [exec cat $report]
