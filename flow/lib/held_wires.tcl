# ----------------------------------------------------------------------------
# held_wires.tcl  Wires as text between databases, and held wiring
# ----------------------------------------------------------------------------
# The ECO stage routes its changed nets in a session of their own, read from
# the DEF, with every other routed net held as special wiring (held_route.tcl),
# and copies the new wires back into its own database. These procedures write
# a net's wire as a list of encoder operations with every object by name, read
# it back into another database, and hold a routed net as special wiring.

# The operations of a wire, as the detailed router writes them: path (layer,
# wire type and an optional non-default rule), point, point with extension,
# block via, technology via, patch (RECT, four offsets), pin. Any other
# operation stops the transfer.
#
# The decoder does not return a patch's offsets; they stand in the wire's
# data as the four operands of opcode 14 (WOP_RECT).
proc held_wire_ops {wire} {
    set rect_index {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend rect_index $i
        }
    }
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set k 0
    while 1 {
        set op [$decoder next]
        switch -- $op {
            0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend ops [concat point [$decoder getPoint]] }
            5 { lappend ops [concat point_ext [$decoder getPoint_ext]] }
            6 { lappend ops [list via [[$decoder getVia] getName]] }
            7 { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
            8 {
                set i [lindex $rect_index $k]
                incr k
                lappend ops [list rect [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                    [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
            11 {
                # A non-default rule follows its path. The decoder gives the
                # rule's layer part, which is written by the rule's name.
                set last [lindex $ops end]
                if {[lindex $last 0] ne "path"} {
                    error "held wires: net [[$wire getNet] getName]: rule not after a path"
                }
                set rule [[$decoder getRule] getNonDefaultRule]
                lset ops end [list path [lindex $last 1] [lindex $last 2] [$rule getName]]
            }
            12 { break }
            default {
                error "held wires: net [[$wire getNet] getName]: wire opcode $op not handled"
            }
        }
    }
    if {$k != [llength $rect_index]} {
        error "held wires: net [[$wire getNet] getName]: $k patches decoded, [llength $rect_index] in the wire"
    }
    return $ops
}

# Writes the wires of the given nets, and the block vias that they use with
# their boxes, to path. Returns the number of nets written.
proc held_wires_write {nets path} {
    set output [open $path w]
    set vias [dict create]
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set ops [held_wire_ops $wire]
        foreach op $ops {
            if {[lindex $op 0] eq "via"} {
                dict set vias [lindex $op 1] 1
            }
        }
        puts $output [list net [$net getName] $ops]
        incr count
    }
    set block [ord::get_db_block]
    foreach name [dict keys $vias] {
        set boxes {}
        foreach box [[$block findVia $name] getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $output [list via $name $boxes]
    }
    close $output
    return $count
}

# Reads a file of held_wires_write into the current database: each net gets
# the wire, which it must not have yet. A block via that the database lacks is
# made from its boxes. Returns the names of the nets.
proc held_wires_read {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set input [open $path]
    set records [split [string trimright [read $input] \n] \n]
    close $input
    foreach record $records {
        if {[lindex $record 0] ne "via"} continue
        lassign $record - name boxes
        if {[$block findVia $name] ne "NULL"} continue
        set via [odb::dbVia_create $block $name]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        puts "Held route: block via $name made from [llength $boxes] boxes"
    }
    set names {}
    foreach record $records {
        if {[lindex $record 0] ne "net"} continue
        lassign $record - name ops
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "held wires: no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            error "held wires: net $name already has a wire"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach op $ops {
            switch -- [lindex $op 0] {
                path {
                    set layer [$tech findLayer [lindex $op 1]]
                    if {[llength $op] > 3} {
                        set rule [$block findNonDefaultRule [lindex $op 3]]
                        if {$rule eq "NULL"} {
                            set rule [$tech findNonDefaultRule [lindex $op 3]]
                        }
                        if {$rule eq "NULL"} {
                            error "held wires: net $name: no rule [lindex $op 3]"
                        }
                        set layer_rule [$rule getLayerRule $layer]
                        if {$layer_rule eq "NULL"} {
                            error "held wires: net $name: rule [lindex $op 3] has no part on [lindex $op 1]"
                        }
                        $encoder newPath $layer [lindex $op 2] $layer_rule
                    } else {
                        $encoder newPath $layer [lindex $op 2]
                    }
                }
                point     { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
                via       { $encoder addVia [$block findVia [lindex $op 1]] }
                tech_via  { $encoder addTechVia [$tech findVia [lindex $op 1]] }
                rect      { $encoder addRect {*}[lrange $op 1 4] }
                iterm     { $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]] }
                bterm     { $encoder addBTerm [$block findBTerm [lindex $op 1]] }
                default   { error "held wires: net $name: operation [lindex $op 0]" }
            }
        }
        $encoder end
        lappend names $name
    }
    return $names
}

# Every shape of a routed net as {layer_or_via x1 y1 x2 y2 is_via}: segments
# and vias from the path iterator; the router's patches (RECT), which the
# iterator does not return, from the decoder at the point and layer where
# they stand, with their offsets read from the wire's data.
proc held_wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    set layer NULL
    set point {}
    foreach op [held_wire_ops $wire] {
        switch -- [lindex $op 0] {
            path      { set layer [[ord::get_db_tech] findLayer [lindex $op 1]] }
            point     { set point [lrange $op 1 2] }
            point_ext { set point [lrange $op 1 2] }
            via - tech_via {
                set via [expr {[lindex $op 0] eq "via" ? [[ord::get_db_block] findVia [lindex $op 1]]
                                                       : [[ord::get_db_tech] findVia [lindex $op 1]]}]
                set bottom [$via getBottomLayer]
                set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
            }
            rect {
                lassign $point x y
                lassign [lrange $op 1 4] dx1 dy1 dx2 dy2
                lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] 0]
            }
        }
    }
    return $shapes
}

# Holds every routed signal net as special wiring, which the detailed router
# reads as fixed; returns the number of nets held.
proc held_wires_hold {block} {
    set held 0
    set boxes 0
    set widened 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [held_wire_shapes $wire] {
            lassign $shape object x1 y1 x2 y2 is_via
            if {$is_via} {
                set box [$object getBBox]
                odb::dbSBox_create $swire $object [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] COREWIRE
            } else {
                # The router reads a special box by its centre line and stops
                # on one that is odd in both directions: such a box is
                # widened by one unit.
                if {(($x2 - $x1) & 1) && (($y2 - $y1) & 1)} {
                    incr x2
                    incr widened
                }
                # A shape type other than NONE keeps the router from
                # extending the box's ends.
                odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 COREWIRE
            }
            incr boxes
        }
        $net clearGuides
        $net setSpecial
        incr held
    }
    puts "Held route: $held routed nets held ($boxes shapes, $widened widened by one unit)"
    return $held
}

# The guides of the given nets in the form that read_guides takes.
proc held_guides_write {nets path} {
    set output [open $path w]
    set count 0
    foreach net $nets {
        set guides [$net getGuides]
        if {![llength $guides]} continue
        puts $output [$net getName]
        puts $output "("
        foreach guide $guides {
            set box [$guide getBox]
            puts $output "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $output ")"
        incr count
    }
    close $output
    return $count
}
