# ----------------------------------------------------------------------------
# sram_leads.tcl  Each SRAM's clock lead and hold buffers on a final database
# ----------------------------------------------------------------------------
# Writes, for each SRAM, its clock pin's lead on the register mean at SS and
# FF (the figure of scripts/clock_figures.tcl, on the extracted wires of the
# hand-off views) and the count of hold buffers ("hold" instances, HB cells
# inserted by hold repair) whose output reaches one of its inputs directly
# or through other hold buffers. scripts/sram_lead_need.py sets these
# beside sign-off's hold slack on the SRAM inputs.
# Environment: BUILD_DIR, REV, PLATFORM_DIR, THREADS; LEAD_TABLE, the output.

source flow/lib/common.tcl
source flow/lib/post_cts.tcl
source flow/lib/clock.tcl

set table $::env(LEAD_TABLE)
open_timed_database 6_final.odb
set block [ord::get_db_block]
set spef [file join $build_dir views [$block getName].spef]
if {![file exists $spef]} {
    error "no SPEF of the final database at $spef: run make views first"
}
read_sdc_on_parasitics [list read_both_corners $spef]
lassign [register_arrivals] pins means

set channel [open $table w]
puts $channel "sram\tlead_ss_ps\tlead_ff_ps\thold_buffers"
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock ""
    set buffers 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock $iterm
            continue
        }
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        # Walk back through hold buffers from the input.
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} break
            incr buffers
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    if {$clock eq ""} {
        error "SRAM [$inst getName] has no clock pin"
    }
    set leads {}
    foreach corner {slow fast} {
        set arrival [pin_arrival [sta_pin $clock] $corner]
        if {$arrival eq ""} {
            error "SRAM [$inst getName]: no clock arrival at $corner"
        }
        lappend leads [picoseconds [expr {[dict get $means $corner] - $arrival}]]
    }
    puts $channel [join [list [$inst getName] {*}$leads $buffers] \t]
    incr srams
}
close $channel
if {$srams != 18} {
    error "$srams SRAMs found, 18 expected"
}
puts "sram_leads: 18 SRAMs written to $table"
