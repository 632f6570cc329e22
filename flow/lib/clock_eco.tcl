# ----------------------------------------------------------------------------
# clock_eco.tcl  Clock-pin slew and port-register skew repair
# ----------------------------------------------------------------------------
# Both repairs run in the tree stage, at SS on the placement estimate. The
# estimate reads clock-pin slews at about half the routed TT figures (45
# against 91 ps on revision B's worst pin), so the slew target is set well
# inside the 60 ps limit.

set clock_eco(slew_target)    45e-12
set clock_eco(skew_window)    30e-12
set clock_eco(reach_um)       40.0
set clock_eco(delay_master)   BUFx2_ASAP7_75t_L
set clock_eco(data_ports)     {desc_* hdr_*}

proc clock_eco_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The driving instance of a net, or "" for a port or an undriven net.
proc clock_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The first driver above a net that is not a buffer: a clock gate's name, or
# "port" for the clock input. Registers whose nets share a root share a gate.
proc clock_eco_root {net} {
    set seen 0
    while {[incr seen] < 64} {
        set driver [clock_eco_driver $net]
        if {$driver eq ""} {
            return port
        }
        if {![clock_eco_is_buffer $driver]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return loop
}

# Clock pins of registers and macros on a net.
proc clock_eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc clock_eco_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_eco_arrival {iterm} {
    return [pin_arrival [clock_eco_pin $iterm] slow]
}

# The pin's slowest slew (s); the property is in the library's time unit.
proc clock_eco_slew {iterm} {
    return [sta::time_ui_sta [get_property [clock_eco_pin $iterm] slew_max]]
}

proc clock_eco_xy {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}

# Leaf nets: clock nets driven by a buffer that reach clock pins.
proc clock_eco_leaf_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_eco_driver $net]
        if {$driver eq "" || ![clock_eco_is_buffer $driver]} continue
        if {[llength [clock_eco_sinks $net]]} {
            lappend nets $net
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
proc clock_eco_drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [clock_eco_is_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Drive strength in a buffer's name: BUFx12f_ASAP7_75t_L gives 12.
proc clock_eco_drive {master_name} {
    if {![regexp {^BUFx(\d+)} $master_name - drive]} {
        return 0
    }
    return $drive
}

# A trunk net over the slew target is repaired where it sits: its driver
# takes the next larger clock buffer of the tree's list. The driver's
# footprint changes, so its input and output nets are returned as changed;
# a driver that is already the largest is left and said so.
proc clock_eco_upsize_driver {block net apply} {
    set driver [clock_eco_driver $net]
    if {$driver eq ""} {
        return {}
    }
    set current [[$driver getMaster] getName]
    set drive [clock_eco_drive $current]
    set best ""
    foreach name $::clock_buffers {
        set candidate [clock_eco_drive $name]
        if {$candidate > $drive && ($best eq "" || $candidate < [clock_eco_drive $best])} {
            set best $name
        }
    }
    if {$best eq ""} {
        puts [format "ECO clock slew: trunk %s, driver %s (%s) is the largest clock buffer, left" \
            [$net getName] [$driver getName] $current]
        return {}
    }
    puts [format "ECO clock slew: trunk %s, driver %s from %s to %s" [$net getName] [$driver getName] $current $best]
    if {!$apply} {
        return {}
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    return [list $net [[$driver findITerm A] getNet]]
}

# The latest estimated clock arrival (s, SS) of a leaf net's clock pins, or
# "" if none is timed.
proc clock_eco_leaf_latest {leaf} {
    set latest ""
    foreach sink [clock_eco_sinks $leaf] {
        set value [clock_eco_arrival $sink]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
            set latest $value
        }
    }
    return $latest
}

# The tree builder leaves a few registers and the clock gates on trunk nets
# beside its leaf buffers. A pin over the slew target is repaired so that
# no branch changes level:
# - a clock gate's pin, or any other pin that drives a branch, stays on its
#   trunk, whose driver is sized up (clock_eco_upsize_driver). In run 38 a
#   gate's pin 0.4 ps over the target was moved four buffers down, onto a
#   register leaf, and its 192 port registers came out 110 ps late;
# - a register's pin moves to the nearest leaf net of the same gate whose
#   latest arrival lies within the skew window of the register mean at SS,
#   so that it stays inside the port budget and its branch's balance;
#   with no such leaf, the trunk's driver is sized up instead.
proc clock_eco_move_to_leaf {block net sinks {apply 1}} {
    global clock_eco
    set root [clock_eco_root $net]
    set over {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[clock_eco_slew $iterm] > $clock_eco(slew_target)} {
            lappend over $iterm
        }
    }
    if {![llength $over]} {
        return {}
    }
    lassign [register_arrivals] - means
    set mean [dict get $means slow]
    set leaves {}
    foreach leaf [clock_eco_leaf_nets $block] {
        if {$leaf eq $net || [clock_eco_drives_buffers $leaf]} continue
        if {[clock_eco_root $leaf] ne $root} continue
        set latest [clock_eco_leaf_latest $leaf]
        if {$latest eq "" || abs($latest - $mean) > $clock_eco(skew_window)} continue
        lappend leaves [list $leaf $latest]
    }
    set changed {}
    set upsize 0
    foreach iterm $over {
        set name [[$iterm getInst] getName]
        set slew [expr {[clock_eco_slew $iterm] * 1e12}]
        if {![clock_eco_is_register [$iterm getInst]]} {
            puts [format "ECO clock slew: %s %.1f ps on trunk %s, drives a branch: stays on the trunk" \
                $name $slew [$net getName]]
            set upsize 1
            continue
        }
        lassign [clock_eco_xy $iterm] x y
        set best ""
        foreach item $leaves {
            lassign $item leaf latest
            lassign [[[clock_eco_driver $leaf] findITerm Y] getAvgXY] - lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf $distance $latest]
            }
        }
        if {$best eq ""} {
            puts [format "ECO clock slew: %s %.1f ps on trunk %s, no leaf of %s within %.0f ps of the mean: stays" \
                $name $slew [$net getName] $root [expr {$clock_eco(skew_window) * 1e12}]]
            set upsize 1
            continue
        }
        lassign $best leaf distance latest
        puts [format "ECO clock slew: %s %.1f ps on trunk %s, to leaf %s (latest %+.1f ps of the mean)" $name \
            $slew [$net getName] [$leaf getName] [expr {($latest - $mean) * 1e12}]]
        if {$apply} {
            $iterm disconnect
            $iterm connect $leaf
            lappend changed $net $leaf
        }
    }
    if {$upsize} {
        lappend changed {*}[clock_eco_upsize_driver $block $net $apply]
    }
    return $changed
}

# Returns the nets whose pins changed.
proc clock_eco_repair_slew {block apply} {
    global clock_eco
    set changed {}
    set index 0
    foreach net [clock_eco_leaf_nets $block] {
        set sinks [lmap iterm [clock_eco_sinks $net] {
            expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
        }]
        set worst 0.0
        foreach iterm $sinks {
            set worst [expr {max($worst, [clock_eco_slew $iterm])}]
        }
        if {$worst <= $clock_eco(slew_target)} continue
        if {[clock_eco_drives_buffers $net]} {
            lappend changed {*}[clock_eco_move_to_leaf $block $net $sinks $apply]
            continue
        }
        if {[llength $sinks] < 2} continue
        set driver [clock_eco_driver $net]
        lassign [[$driver findITerm Y] getAvgXY] - dx dy
        # The farther half of the clock pins, by distance from the driver.
        set ranked [lsort -real -decreasing -index 0 [lmap iterm $sinks {
            lassign [clock_eco_xy $iterm] x y
            list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
        }]]
        set moved [lmap item [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $item 1}]
        set sx 0.0
        set sy 0.0
        foreach iterm $moved {
            lassign [clock_eco_xy $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {round($sx / [llength $moved])}]
        set cy [expr {round($sy / [llength $moved])}]
        puts [format "ECO clock slew: %s %.1f ps over %d pins, %d pins to a copy of %s (%s)" \
            [$net getName] [expr {$worst * 1e12}] [llength $sinks] [llength $moved] [$driver getName] \
            [[$driver getMaster] getName]]
        if {!$apply} continue
        set input [[$driver findITerm A] getNet]
        set name "eco_clock_split_$index"
        incr index
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        lappend changed $net $input $copy_net
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Port-register skew
# ----------------------------------------------------------------------------
# A register here is a flop: not a macro, not a clock gate.
proc clock_eco_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]}]
}

proc clock_eco_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
            return $iterm
        }
    }
    return ""
}

# Registers that a data port reaches, or that reach one, through
# combinational cells only, found on the netlist. Returns name -> clock pin.
proc clock_eco_port_registers {block {patterns ""}} {
    global clock_eco
    if {$patterns eq ""} {
        set patterns $clock_eco(data_ports)
    }
    set registers [dict create]
    set ports {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend ports $bterm
            }
        }
    }
    foreach bterm $ports {
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set is_output [expr {[$iterm getIoType] eq "OUTPUT"}]
                if {$forward == $is_output} continue
                if {[clock_eco_is_register $inst]} {
                    set clock [clock_eco_clock_iterm $inst]
                    if {$clock ne ""} {
                        dict set registers [$inst getName] $clock
                    }
                    continue
                }
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
                    set other_output [expr {[$other getIoType] eq "OUTPUT"}]
                    if {$forward ? $other_output : !$other_output} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# A port register outside the window moves to a leaf net of its own gate
# nearer the mean if it is late, and gets a clock buffer in front if it is
# early. Returns the nets whose pins changed.
proc clock_eco_repair_port_skew {block apply} {
    global clock_eco
    # Sign-off counts each port register from the mean of all registers.
    # Reading it first also brings the arrivals up to date.
    lassign [register_arrivals] - means
    set mean [dict get $means slow]
    set registers [clock_eco_port_registers $block]
    set arrivals [dict create]
    dict for {name iterm} $registers {
        set arrival [clock_eco_arrival $iterm]
        if {$arrival ne ""} {
            dict set arrivals $name $arrival
        }
    }
    if {![dict size $arrivals]} {
        error "no port register has a clock arrival"
    }
    set spread 0.0
    dict for {name arrival} $arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    puts [format "ECO port skew: %d port registers, register mean %.1f ps, widest %.1f ps from it" \
        [dict size $arrivals] [expr {$mean * 1e12}] [expr {$spread * 1e12}]]

    # Leaf nets by root, each with the latest arrival of its clock pins.
    set dbu [$block getDbUnitsPerMicron]
    set by_root [dict create]
    set changed {}
    set index 0
    dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $clock_eco(skew_window)} continue
        set iterm [dict get $registers $name]
        set net [$iterm getNet]
        lassign [clock_eco_xy $iterm] rx ry
        if {$offset > 0} {
            set root [clock_eco_root $net]
            if {![dict exists $by_root $root]} {
                set candidates {}
                foreach leaf [clock_eco_leaf_nets $block] {
                    if {[clock_eco_root $leaf] ne $root} continue
                    set latest ""
                    foreach sink [clock_eco_sinks $leaf] {
                        set value [clock_eco_arrival $sink]
                        if {$value ne "" && ($latest eq "" || $value > $latest)} {
                            set latest $value
                        }
                    }
                    if {$latest ne ""} {
                        lappend candidates [list $leaf $latest]
                    }
                }
                dict set by_root $root $candidates
            }
            set best ""
            foreach candidate [dict get $by_root $root] {
                lassign $candidate leaf latest
                if {$leaf eq $net || abs($latest - $mean) > $clock_eco(skew_window) / 2} continue
                lassign [[[clock_eco_driver $leaf] findITerm Y] getAvgXY] - x y
                set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
                if {$distance > $clock_eco(reach_um)} continue
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $leaf $distance $latest]
                }
            }
            if {$best eq ""} {
                puts [format "ECO port skew: %s %+.1f ps, no leaf net of %s within reach" $name [expr {$offset * 1e12}] $root]
                continue
            }
            lassign $best leaf distance latest
            puts [format "ECO port skew: %s %+.1f ps, to %s (%.1f ps, %.1f um)" $name [expr {$offset * 1e12}] \
                [$leaf getName] [expr {($latest - $mean) * 1e12}] $distance]
            if {$apply} {
                $iterm disconnect
                $iterm connect $leaf
                lappend changed $net $leaf
            }
        } else {
            puts [format "ECO port skew: %s %+.1f ps, clock buffer in front" $name [expr {$offset * 1e12}]]
            if {$apply} {
                set buffer "eco_clock_delay_$index"
                incr index
                insert_buffer -buffer_cell $clock_eco(delay_master) -net [$net getName] \
                    -load_pins [list [clock_eco_pin $iterm]] \
                    -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] \
                    -buffer_name $buffer -net_name "${buffer}_net"
                set new_net [$block findNet "${buffer}_net"]
                if {$new_net ne "NULL"} {
                    $new_net setSigType CLOCK
                    lappend changed $new_net
                }
                lappend changed $net
            }
        }
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Port budget and branch offsets after each clock edit
# ----------------------------------------------------------------------------
# Sign-off holds the registers on each link's port paths within 50 ps of the
# mean of all registers, at every corner (the specification's port-register
# skew). Each stage that edits the clock measures that spread again after
# each edit, with the offset of each gated branch, and writes it to its
# report, so that a tree that breaks the budget stops at the stage that
# made it. Figures are the stage's own (placement estimate in the tree
# stage, extracted wires in the ECO), at SS and FF.
set clock_eco(port_limit) 50e-12
set clock_eco(links)      {input {desc_*} output {hdr_*}}
set clock_eco(budget)     {}

# The driver of the free registers' root net (clk_regs), which ends a
# branch walk as a gate does.
proc clock_eco_free_root {block} {
    set clock_net [[$block findBTerm clk] getNet]
    set free_net [$block findNet "[$clock_net getName]_regs"]
    if {$free_net eq "NULL"} {
        return ""
    }
    foreach iterm [$free_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Measures and records one step. Returns the widest offset (s) of any
# link's port register from the register mean, over both corners.
proc clock_budget {block step} {
    global clock_eco
    lassign [register_arrivals] pins means
    set by_inst [dict create]
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        dict set by_inst [[$iterm getInst] getName] $corners
    }
    set lines [list "== $step"]
    lappend lines [format "register mean        SS %7.1f ps   FF %7.1f ps   %d register clock pins" \
        [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}] [dict size $pins]]
    set widest 0.0
    foreach {link patterns} $clock_eco(links) {
        set registers [clock_eco_port_registers $block $patterns]
        foreach corner {slow fast} {
            set low ""
            set high ""
            set untimed 0
            set count 0
            dict for {name iterm} $registers {
                if {![dict exists $by_inst $name $corner]} {
                    incr untimed
                    continue
                }
                set offset [expr {[dict get $by_inst $name $corner] - [dict get $means $corner]}]
                if {$low eq "" || $offset < $low} { set low $offset }
                if {$high eq "" || $offset > $high} { set high $offset }
                incr count
            }
            if {!$count} {
                error "clock budget: no timed port register on the $link link ($patterns)"
            }
            set wide [expr {max(abs($low), abs($high))}]
            set widest [expr {max($widest, $wide)}]
            lappend lines [format "%-6s link %-8s %s  %4d registers, %d untimed   earliest %+6.1f  latest %+6.1f  widest %5.1f ps (limit %.0f)%s" \
                $link $patterns [expr {$corner eq "slow" ? "SS" : "FF"}] $count $untimed \
                [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$wide * 1e12}] [expr {$clock_eco(port_limit) * 1e12}] \
                [expr {$wide > $clock_eco(port_limit) ? "  OVER" : ""}]]
        }
    }
    set offsets [branch_offsets $block [clock_eco_free_root $block]]
    lappend lines "branch offsets from the register mean (ps):"
    foreach root [lsort [dict keys $offsets]] {
        lappend lines [format "  %-44s %5d registers  SS %+6.1f  FF %+6.1f" $root [dict get $offsets $root registers] \
            [expr {[dict get $offsets $root slow] * 1e12}] [expr {[dict get $offsets $root fast] * 1e12}]]
    }
    lappend lines [format "widest port register offset: %.1f ps" [expr {$widest * 1e12}]]
    puts [join $lines \n]
    lappend clock_eco(budget) {*}$lines
    return $widest
}

# Writes every step measured so far, and stops the stage if the last step
# breaks the port budget.
proc clock_budget_write {path widest} {
    global clock_eco
    set channel [open $path w]
    puts $channel [join $clock_eco(budget) \n]
    close $channel
    if {$widest > $clock_eco(port_limit)} {
        error [format "clock budget: a port register stands %.1f ps from the register mean, over the %.0f ps limit (%s)" \
            [expr {$widest * 1e12}] [expr {$clock_eco(port_limit) * 1e12}] $path]
    }
}
