# ----------------------------------------------------------------------------
# final.tcl  Fill, supply connections, final database and netlist
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/stage.tcl

set start [clock seconds]

# The ECO's database, or with NO_ECO set in make the routed one, for a first
# pass that reaches sign-off before the ECO has run.
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_3_eco"}]
open_database $source_stage.odb
set block [ord::get_db_block]
puts "Final database from $source_stage.odb"

# A net that shares its name with an instance makes the written Verilog
# illegal. The ECO renames such nets; a database that did not pass through
# it is mended here in the same way.
proc rename_shadowed_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] eq "NULL"} continue
        $net rename "[$net getName]_net"
        incr renamed
    }
    puts "Nets renamed for a clash with an instance name: $renamed"
}
rename_shadowed_nets $block

# The placer fills each gap with fillers of the implant of the cells beside it,
# so each Vt needs its own: the stage's list holds the LVT ones only.
set final_fill_masters {}
foreach vt {L R SL} {
    lappend final_fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $final_fill_masters
global_connect
check_placement -verbose

save_database 6_final.odb
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# Utilization as sign-off counts it: cells, taps and macros over the core.
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    switch -- [$master getType] {
        CORE_SPACER  { }
        CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
        BLOCK        { set macro_area [expr {$macro_area + $area}] }
        default      { incr cells; set cell_area [expr {$cell_area + $area}] }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set channel [open [report_file final.txt] w]
puts $channel [format "%-36s %12d" "standard cells, no fill or taps" $cells]
puts $channel [format "%-36s %12.1f" "standard-cell area (um2)" $cell_area]
puts $channel [format "%-36s %12.1f" "tap area (um2)" $tap_area]
puts $channel [format "%-36s %12.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-36s %12.1f" "core area (um2)" $core_area]
puts $channel [format "%-36s %12.2f" "utilization (%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $channel
puts [exec cat [report_file final.txt]]

stage_time final $start
