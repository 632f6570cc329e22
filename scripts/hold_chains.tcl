# ----------------------------------------------------------------------------
# hold_chains.tcl  Where the hold buffers of a database end
# ----------------------------------------------------------------------------
# Usage: DB=build/REV/4_cts.odb openroad -no_init -exit scripts/hold_chains.tcl
# Follows every chain of hold cells (instances named hold*, as the resizer
# names them) from its head, the cell whose input is not driven by another
# hold cell, through the chain to the loads, and counts the chains that
# reach an SI pin, else a D pin, else only other pins.
read_db $::env(DB)
set block [ord::get_db_block]
set n 0; set si 0; set d 0; set other 0
set visited [dict create]
proc ends {net depth} {
    # returns list of sink pin mterm names through buffer chains
    set out {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set inst [$it getInst]
        if {[string match hold* [$inst getName]] && $depth < 40} {
            set o [$inst findITerm Y]
            if {$o ne "NULL" && [$o getNet] ne "NULL"} { lappend out {*}[ends [$o getNet] [expr {$depth+1}]] }
        } else {
            lappend out [[$it getMTerm] getName]
        }
    }
    return $out
}
set heads 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr n
    # head of a chain: input net driven by a non-hold cell
    set a [$inst findITerm A]
    set drv ""
    foreach it [[$a getNet] getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv ne "" && [string match hold* [$drv getName]]} continue
    incr heads
    set sinks [ends [[$inst findITerm Y] getNet] 0]
    if {[lsearch -exact $sinks SI] >= 0} { incr si } elseif {[lsearch -exact $sinks D] >= 0} { incr d } else { incr other }
}
puts "hold cells $n chain heads $heads; heads reaching SI $si, D $d, other $other"
