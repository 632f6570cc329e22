# ----------------------------------------------------------------------------
# check_floorplan.tcl  Design held to floorplan and scan targets, by stage
# ----------------------------------------------------------------------------
# Run in openroad from the repository root with REV and BUILD_DIR set, and for
# revision B also REFERENCE_DIR, the folder of revision A's floorplan. Reads
# the revision's 2_floorplan.odb and placed database (PLACED, 3_place.odb
# unless given) and the flow's routing settings. PLACED=2_floorplan.odb
# checks the floorplan stage, where the parts that need placed cells,
# stitched chains or signal wires are reported as not applicable (N/A).

set revision   $::env(REV)
set build_dir  $::env(BUILD_DIR)
set placed     [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "3_place.odb"}]
set stage      [expr {$placed eq "2_floorplan.odb" ? "floorplan" : "placed"}]
set failures   0
set skipped    0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target(start_utilization)  [dict get {vxr_a 46.0 vxr_b 55.0} $revision]
set target(tolerance)          1.0
set target(macro_area)         32175.0
set target(west_window)        {62.0 212.0}
set target(east_window)        {4.0 220.0}
set target(channel)            {15.0 19.0}
set target(chains)             16
set target(top_signal_layer)   M7
set target(supply_layers)      {M8 M9}
set target(low_layers)         {M1 M2 M3}
set target(site)               0.054
set target(row)                0.27
set target(aspect)             1.3
set target(slvt_share)         28.0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc info_line {item detail} {
    puts "INFO $item: $detail"
}

proc not_applicable {item detail} {
    puts "N/A $item: $detail"
    incr ::skipped
}

proc finish {} {
    set name "check_floorplan $::revision"
    if {$::stage eq "floorplan"} {
        append name " at the floorplan stage ($::skipped parts not applicable)"
    }
    if {$::failures} {
        puts "$name: $::failures failures"
        exit 1
    }
    puts "$name: clean"
    exit 0
}

foreach file [list $build_dir/2_floorplan.odb $build_dir/$placed] {
    if {![file exists $file]} {
        puts "FAIL input: $file is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set ::dbu [$block getDbUnitsPerMicron]
    return $block
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Standard cells without taps or fill.
proc standard_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc block_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# The keep-out is the hard placement blockage at the die's origin.
proc keepout_box {block} {
    foreach blockage [$block getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {[lindex $box 0] == 0.0 && [lindex $box 1] == 0.0 && ![$blockage isSoft]} {
            return $box
        }
    }
    return {}
}

proc pin_places {block} {
    set places [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lassign [box_um $box] x0 y0 x1 y1
                dict set places [$bterm getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
            }
        }
    }
    return $places
}

proc macro_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set places [$inst getName] [concat [box_um [$inst getBBox]] [$inst getOrient]]
    }
    return $places
}

proc find_macro {places pattern} {
    set found [lsearch -all -inline -regexp [dict keys $places] $pattern]
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Floorplan database: starting utilization
# ----------------------------------------------------------------------------
set block [open_block $build_dir/2_floorplan.odb]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die - - die_width die_height
lassign $core core_x0 core_y0 core_x1 core_y1
set keepout [keepout_box $block]

set cell_area [standard_area $block]
set macro_area [block_area $block]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$keepout eq ""} {
    verdict 0 "keep-out" "no hard placement blockage at the origin"
    set keepout {0 0 0 0}
}
lassign $keepout - - keepout_x keepout_y
set keepout_core [expr {max(0.0, $keepout_x - $core_x0) * max(0.0, $keepout_y - $core_y0)}]
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}]

verdict [expr {abs($macro_area - $target(macro_area)) < 1.0}] "macro area" [format "%.1f um2" $macro_area]
verdict [expr {abs($start - $target(start_utilization)) <= $target(tolerance)}] "starting utilization" \
    [format "%.2f%% (cells %.1f + macros %.1f over %.1f um2 outside the keep-out), target %.0f%%" \
        $start $cell_area $macro_area [expr {$core_area - $keepout_core}] $target(start_utilization)]


# ----------------------------------------------------------------------------
# Revision A's outline and pins, the reference for B
# ----------------------------------------------------------------------------
if {$revision eq "vxr_b"} {
    set reference [file join $::env(REFERENCE_DIR) 2_floorplan.odb]
    if {![file exists $reference]} {
        puts "FAIL input: $reference is missing"
        exit 1
    }
    set block_a [open_block $reference]
    lassign [box_um [$block_a getDieArea]] - - width_a height_a
    set pins_a [pin_places $block_a]
    set macros_a [macro_places $block_a]
} else {
    set width_a $die_width
    set height_a $die_height
}
verdict [expr {abs($width_a / $height_a - $target(aspect)) < 0.02}] "revision A aspect" \
    [format "%.2f x %.2f um, %.3f" $width_a $height_a [expr {$width_a / $height_a}]]
info_line "outline" [format "%.2f x %.2f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
set block [open_block $build_dir/$placed]
set tech [[$block getDataBase] getTech]

# Whole-core figure, as the sign-off tool counts it: cells, taps and macros
# over the core.
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
info_line "whole-core utilization" [format "%.2f%% (%.1f um2 of cells, taps and macros over %.1f um2)" \
    [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

# SLVT share of the standard cells by count, taps and fill left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $slvt_share <= $target(slvt_share)}] "SLVT share" \
    [format "%.2f%% (%d of %d cells), at most %.0f%%" $slvt_share $slvt $cells $target(slvt_share)]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set expected_x [expr {ceil($width_a / 4.0 / $target(site) - 1e-6) * $target(site)}]
set expected_y [expr {ceil($height_a / 5.0 / $target(row) - 1e-6) * $target(row)}]
verdict [expr {abs($keepout_x - $expected_x) < 0.001 && abs($keepout_y - $expected_y) < 0.001}] "keep-out size" \
    [format "%.3f x %.3f um, expected %.3f x %.3f" $keepout_x $keepout_y $expected_x $expected_y]

# An unplaced cell sits at the origin, inside the keep-out, so at the
# floorplan stage only the macros and taps are judged.
set intruders {}
set judged 0
set unplaced 0
foreach inst [$block getInsts] {
    if {$stage eq "floorplan" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    incr judged
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
if {$stage eq "floorplan"} {
    verdict [expr {$judged > 0 && [llength $intruders] == 0}] "keep-out instances" \
        "[llength $intruders] of $judged placed macros and taps [lrange $intruders 0 4]"
    not_applicable "keep-out cells" "$unplaced standard cells, placed at global placement"
} else {
    verdict [expr {[llength $intruders] == 0}] "keep-out instances" "[llength $intruders] [lrange $intruders 0 4]"
}

set rows {}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
        lappend rows [$row getName]
    }
}
verdict [expr {[llength $rows] == 0}] "keep-out rows" "[llength $rows] rows [lrange $rows 0 4]"

# Supply shapes and via layers below M4. Signal wiring does not exist yet at
# placement, and the routing blockages below keep the router out later.
set low_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                if {[[$via getBottomLayer] getName] in $target(low_layers) && [overlaps [box_um $wire] $keepout]} {
                    incr low_wires
                }
            } elseif {[[$wire getTechLayer] getName] in $target(low_layers) && [overlaps [box_um $wire] $keepout]} {
                incr low_wires
            }
        }
    }
}
verdict [expr {$low_wires == 0}] "keep-out wiring" "$low_wires supply shapes on M1 to M3"

# Signal wiring on a routed database: every wire segment and via of every
# net, decoded from its wire, that touches the keep-out below M4. A database
# without signal wires reports that it has none, so that the figure is not
# read as a pass of the routed check.
set routed_nets 0
set low_signal 0
set low_signal_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {$layer eq "NULL" || [$layer getName] ni $target(low_layers)} continue
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            if {[overlaps $box $keepout]} {
                incr low_signal
                lappend low_signal_nets [$net getName]
            }
        }
    }
}
if {$stage eq "floorplan"} {
    not_applicable "keep-out signal wiring" "no signal route before detailed routing"
} elseif {$routed_nets} {
    set low_signal_nets [lsort -unique $low_signal_nets]
    verdict [expr {$low_signal == 0}] "keep-out signal wiring" \
        "$low_signal shapes on M1 to M3 in $routed_nets routed nets [lrange $low_signal_nets 0 4]"
} else {
    info_line "keep-out signal wiring" "no routed net in $placed"
}

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [box_um $box] eq $keepout} {
        lappend blocked [$layer getName]
    }
}
verdict [expr {[lsort $blocked] eq $target(low_layers)}] "keep-out routing blockages" "on [lsort $blocked]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins [pin_places $block]
set misplaced {}
dict for {name place} $pins {
    lassign $place x y layer
    set direction [[$tech findLayer $layer] getDirection]
    if {[string match desc_* $name]} {
        lassign $target(west_window) low high
        set ok [expr {$x < 1.0 && $y >= $low && $y <= $high && $direction eq "HORIZONTAL"}]
    } elseif {[string match hdr_* $name]} {
        lassign $target(east_window) low high
        set ok [expr {$x > $die_width - 1.0 && $y >= $low && $y <= $high && $direction eq "HORIZONTAL"}]
    } else {
        set ok [expr {$y > $die_height - 1.0 && $direction eq "VERTICAL"}]
    }
    if {!$ok} {
        lappend misplaced "$name ([format %.2f $x], [format %.2f $y], $layer)"
    }
}
verdict [expr {[dict size $pins] > 0 && [llength $misplaced] == 0}] "pin sides" \
    "[dict size $pins] pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

lassign [dict get $pins clk] clock_x
verdict [expr {abs($clock_x - $die_width / 2) <= $die_width / 6}] "clock pin" \
    [format "x %.2f, die middle %.2f" $clock_x [expr {$die_width / 2}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros [macro_places $block]
set pairs {
    N1 {u_way0\.u_bank0\.} {u_way0\.u_bank1\.}
    S1 {u_way0\.u_bank2\.} {u_way0\.u_bank3\.}
    N2 {u_way1\.u_bank0\.} {u_way1\.u_bank1\.}
    S2 {u_way1\.u_bank2\.} {u_way1\.u_bank3\.}
    RN {u_replicator\.u_record0\.} {u_replicator\.u_record1\.}
    RS {u_replicator\.u_record2\.} {u_replicator\.u_record3\.}
    CL {u_context\.u_bank2\.} {u_replicator\.u_list0\.}
    CU {u_context\.u_bank3\.} {u_replicator\.u_list1\.}
}
set channels {}
foreach {pair west_pattern east_pattern} $pairs {
    set west [find_macro $macros $west_pattern]
    set east [find_macro $macros $east_pattern]
    if {$west eq "" || $east eq ""} {
        verdict 0 "pair $pair" "macros not found"
        continue
    }
    lassign [dict get $macros $west] wx0 wy0 wx1 wy1 west_orient
    lassign [dict get $macros $east] ex0 ey0 ex1 ey1 east_orient
    set gap [expr {$ex0 - $wx1}]
    lassign $target(channel) low high
    set ok [expr {$west_orient eq "MY" && $east_orient eq "R0" && $wy0 == $ey0 && $gap >= $low && $gap <= $high}]
    verdict $ok "pair $pair" [format "west %s, east %s, channel %.2f um" $west_orient $east_orient $gap]
    if {$pair in {N1 N2 RN CU}} {
        lappend channels [list $wx1 $ex0]
    }
}

# Every macro inside revision B's outline: A's width and the height at which
# the same cells and macros give B's starting utilization.
set target_b 55.0
set free_b [expr {($cell_area + $macro_area) / ($target_b / 100.0)}]
set height_b [expr {($free_b + $keepout_core) / ($core_x1 - $core_x0) + 2 * $core_y0}]
if {$revision eq "vxr_b"} {
    set height_b [expr {min($height_b, $die_height)}]
}
set outside {}
set unfixed {}
set off_grid {}
set grid [um [$tech getManufacturingGrid]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width_a || $y1 > $height_b} {
        lappend outside [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend unfixed [$inst getName]
    }
    if {[$inst getHalo] eq "NULL"} {
        lappend unfixed "[$inst getName] (no halo)"
    }
    if {abs($x0 / $grid - round($x0 / $grid)) > 1e-6 || abs($y0 / $grid - round($y0 / $grid)) > 1e-6} {
        lappend off_grid [$inst getName]
    }
}
verdict [expr {[llength $outside] == 0}] "macros inside B" \
    [format "%d outside %.1f x %.1f um %s" [llength $outside] $width_a $height_b [lrange $outside 0 3]]
verdict [expr {[llength $unfixed] == 0 && [llength $off_grid] == 0}] "macro status" \
    "[llength $unfixed] not fixed or without halo, [llength $off_grid] off grid"

set stray {}
dict for {name place} $pins {
    lassign $place x y
    if {$y < $die_height - 1.0} continue
    set over 0
    foreach channel $channels {
        lassign $channel low high
        if {$x > $low && $x < $high} {
            set over 1
        }
    }
    if {!$over} {
        lappend stray $name
    }
}
verdict [expr {[llength $stray] == 0}] "north pins over channels" "[llength $stray] elsewhere [lrange $stray 0 4]"

# ----------------------------------------------------------------------------
# Revision B against A
# ----------------------------------------------------------------------------
if {$revision eq "vxr_b"} {
    set moved {}
    dict for {name place} $pins {
        if {![dict exists $pins_a $name]} {
            lappend moved "$name (not in A)"
            continue
        }
        lassign $place x y layer
        lassign [dict get $pins_a $name] xa ya layer_a
        if {[string match {desc_*} $name] || [string match {hdr_*} $name]} {
            set same [expr {$x == $xa && $y == $ya && $layer eq $layer_a}]
        } else {
            set same [expr {$x == $xa && $layer eq $layer_a}]
        }
        if {!$same} {
            lappend moved $name
        }
    }
    verdict [expr {[llength $moved] == 0 && [dict size $pins] == [dict size $pins_a] && $die_width == $width_a}] \
        "pins against A" "[llength $moved] of [dict size $pins] moved, A has [dict size $pins_a] [lrange $moved 0 4]"
    set shifted {}
    dict for {name place} $macros {
        if {![dict exists $macros_a $name] || $place ne [dict get $macros_a $name]} {
            lappend shifted $name
        }
    }
    verdict [expr {[llength $shifted] == 0 && [dict size $macros] == [dict size $macros_a]}] "macros against A" \
        "[llength $shifted] of [dict size $macros] moved, A has [dict size $macros_a] [lrange $shifted 0 3]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
namespace eval flow_settings {
    proc set_thread_count {count} {}
    source flow/lib/common.tcl
}
set signal_top [lindex [split $flow_settings::signal_layers -] end]
set clock_top [lindex [split $flow_settings::clock_layers -] end]
verdict [expr {$signal_top eq $target(top_signal_layer) && $clock_top eq $target(top_signal_layer)
               && $flow_settings::top_signal_layer eq $target(top_signal_layer)}] "signal layers" \
    "signal $flow_settings::signal_layers, clock $flow_settings::clock_layers"

set supply_on {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] ne "NULL"} {
                dict set supply_on [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set top_supply [lsort [lmap layer $target(supply_layers) {expr {[dict exists $supply_on $layer] ? $layer : [continue]}}]]
set high_pins {}
dict for {name place} $pins {
    if {[lindex $place 2] in $target(supply_layers)} {
        lappend high_pins $name
    }
}
verdict [expr {$flow_settings::supply_layers eq $target(supply_layers) && $top_supply eq $target(supply_layers)
               && [llength $high_pins] == 0}] "supply layers" \
    "settings $flow_settings::supply_layers, grid on [lsort [dict keys $supply_on]], [llength $high_pins] signal pins on M8 or M9"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {$stage eq "floorplan"} {
    not_applicable "scan chains" "stitched at global placement"
    finish
}

# Chains are traced through buffers, delay cells and inverters that repair
# may have put on the scan path. Repair strings long buffer chains on the
# high-fanout scan enable, so the trace depth is generous.
set trace_depth 512
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_loads {net depth} {
    set loads {}
    if {$depth > $::trace_depth} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {SDF*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

proc driver_through_repeaters {net} {
    for {set depth 0} {$depth < $::trace_depth} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return $driver
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc reaches_port {net port} {
    for {set depth 0} {$depth < $::trace_depth} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

set all_scan 0
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    incr all_scan
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [reaches_port $data rst_n]} {
        lappend first_stages [$inst getName]
    }
}

set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL" || [$out_term getNet] eq "NULL"} {
        lappend chain_faults "chain $chain: scan ports missing or unconnected"
        continue
    }
    set gate [driver_through_repeaters [$out_term getNet]]
    if {$gate eq "" || ![string match {AND2*} [[$gate getMaster] getName]]} {
        lappend chain_faults "chain $chain: scan_out\[$chain\] not driven by an AND gate"
        continue
    }
    set last ""
    set enable_ok 0
    foreach pin {A B} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        if {[reaches_port $net scan_en]} {
            set enable_ok 1
        } else {
            set driver [driver_through_repeaters $net]
            if {$driver ne "" && [string match {SDF*} [[$driver getMaster] getName]]} {
                set last $driver
            }
        }
    }
    if {!$enable_ok || $last eq ""} {
        lappend chain_faults "chain $chain: output gate lacks scan_en or the last flop"
        continue
    }

    set length 0
    set net [$in_term getNet]
    set current ""
    while {1} {
        set loads [scan_loads $net 0]
        if {$current ne "" && $current eq $last} {
            break
        }
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain: [llength $loads] scan loads after [expr {$current eq {} ? {scan_in} : [$current getName]}]"
            break
        }
        set current [lindex $loads 0]
        if {[dict exists $visited [$current getName]]} {
            lappend chain_faults "chain $chain: [$current getName] already in a chain"
            break
        }
        dict set visited [$current getName] $chain
        incr length
        set net [[$current findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain: [$current getName] has no QN net"
            break
        }
    }
    if {$last ne "" && [$last getName] in $first_stages} {
        lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $chain_faults] == 0 && [llength $lengths] == $target(chains) && $spread <= 1 && [dict size $visited] == $all_scan}] \
    "scan chains" "[llength $lengths] chains, lengths [lsort -unique -integer $lengths], [dict size $visited] of $all_scan scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
finish
