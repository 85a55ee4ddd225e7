# Antenna areas of a partition's pins

set design $::env(DESIGN_NAME)
set lef_file $::env(ABSTRACT_DIR)/$design.lef
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
puts "pin antenna: areas of $design from $stage.odb into $lef_file"

# A master pin can list an area for each layer. The antenna checker takes the largest, so do the same.
proc largest_area {entries} {
    set area 0.0
    foreach entry $entries {
        set area [expr {max($area, [lindex $entry 0])}]
    }
    return $area
}

# Shapes of a net's wire as {level x1 y1 x2 y2 lower}: a segment has lower equal to its level, and a
# via spans from the lower to the upper routing level
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set level 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $paths} {
            set level [[$decoder getLayer] getRoutingLevel]
            set last {}
        } elseif {$op in $points} {
            lassign [$decoder getPoint] x y
            if {$last eq {}} { set last [list $x $y] }
            lassign $last last_x last_y
            lappend shapes [list $level [expr {min($last_x, $x)}] [expr {min($last_y, $y)}] \
                [expr {max($last_x, $x)}] [expr {max($last_y, $y)}] $level]
            set last [list $x $y]
        } elseif {$op in $vias} {
            set next_level [[$decoder getLayer] getRoutingLevel]
            lassign $last x y
            lappend shapes [list [expr {max($level, $next_level)}] $x $y $x $y [expr {min($level, $next_level)}]]
            set level $next_level
        }
    }
    return $shapes
}

proc iterm_shapes {iterm} {
    set shapes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set level [$layer getRoutingLevel]
            lappend shapes [list $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $level]
        }
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            lappend shapes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level]
        }
    }
    return $shapes
}

# Two shapes touch where they overlap and share a layer. A via shares its lower and upper layers.
proc touches {first second} {
    lassign $first level_a xa1 ya1 xa2 ya2 lower_a
    lassign $second level_b xb1 yb1 xb2 yb2 lower_b
    if {$level_a != $level_b && $level_a != $lower_b && $lower_a != $level_b && $lower_a != $lower_b} { return 0 }
    return [expr {$xa1 <= $xb2 && $xb1 <= $xa2 && $ya1 <= $yb2 && $yb1 <= $ya2}]
}

proc root {parents_name index} {
    upvar $parents_name parents
    while {$parents($index) != $index} {
        set parents($index) $parents($parents($index))
        set index $parents($index)
    }
    return $index
}

# Routing level at which each terminal of the pin's net is first joined to the pin, found by joining the
# net's shapes one level at a time from the bottom. A gate or diffusion behind the pin is seen from the
# top only once that level is built.
proc join_levels {net bterm} {
    set shapes [wire_shapes $net]
    set wire_count [llength $shapes]
    set owners {}
    foreach shape [bterm_shapes $bterm] {
        lappend shapes $shape
        lappend owners pin
    }
    foreach iterm [$net getITerms] {
        foreach shape [iterm_shapes $iterm] {
            lappend shapes $shape
            lappend owners $iterm
        }
    }
    set count [llength $shapes]
    set pairs {}
    set top_level 0
    for {set i 0} {$i < $count} {incr i} {
        set top_level [expr {max($top_level, [lindex $shapes $i 0])}]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {$i >= $wire_count && $j >= $wire_count} continue
            if {[touches [lindex $shapes $i] [lindex $shapes $j]]} { lappend pairs $i $j }
        }
    }
    set joins [dict create]
    foreach iterm [$net getITerms] { dict set joins $iterm 0 }
    for {set limit 1} {$limit <= $top_level} {incr limit} {
        array unset parents
        for {set i 0} {$i < $count} {incr i} { set parents($i) $i }
        foreach {i j} $pairs {
            if {[lindex $shapes $i 0] <= $limit && [lindex $shapes $j 0] <= $limit} {
                set parents([root parents $i]) [root parents $j]
            }
        }
        set pin_roots {}
        for {set i $wire_count} {$i < $count} {incr i} {
            if {[lindex $owners $i-$wire_count] eq "pin" && [lindex $shapes $i 0] <= $limit} {
                lappend pin_roots [root parents $i]
            }
        }
        for {set i $wire_count} {$i < $count} {incr i} {
            set owner [lindex $owners $i-$wire_count]
            if {$owner eq "pin" || [dict get $joins $owner] != 0 || [lindex $shapes $i 0] > $limit} continue
            if {[root parents $i] in $pin_roots} { dict set joins $owner $limit }
        }
    }
    return $joins
}

set layer_names [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} { dict set layer_names [$layer getRoutingLevel] [$layer getName] }
}

# Sum the gate and diffusion areas on each signal pin's net: the cells' inputs for the gate, and the
# drivers and diodes for the diffusion. Each sum is given on the highest level at which one of its
# terminals joins the pin.
set statements [dict create]
set unjoined 0
set empty {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set joins [join_levels $net $bterm]
    set gate_area 0.0
    set gate_level 0
    set diffusion_area 0.0
    set diffusion_level 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set level [dict get $joins $iterm]
        if {$level == 0} {
            puts "pin antenna: FAIL [[$iterm getInst] getName]/[$mterm getName] is not joined to [$bterm getName] by the wire"
            incr unjoined
            continue
        }
        set area 0.0
        if {[$mterm hasDefaultAntennaModel]} { set area [largest_area [[$mterm getDefaultAntennaModel] getGateArea]] }
        if {$area > 0} {
            set gate_area [expr {$gate_area + $area}]
            set gate_level [expr {max($gate_level, $level)}]
        }
        set area [largest_area [$mterm getDiffArea]]
        if {$area > 0} {
            set diffusion_area [expr {$diffusion_area + $area}]
            set diffusion_level [expr {max($diffusion_level, $level)}]
        }
    }
    set lines {}
    if {$diffusion_area > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion_area [dict get $layer_names $diffusion_level]]
    }
    if {$gate_area > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" \
            [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate_area [dict get $layer_names $gate_level]]
    }
    if {$lines eq {}} { lappend empty [$bterm getName] }
    dict set statements [$bterm getName] $lines
}
puts "pin antenna: [dict size $statements] signal pins read, [llength $empty] without gate or diffusion"
if {$unjoined > 0} {
    puts "pin antenna: FAIL $unjoined terminals not joined to their pin"
    exit 1
}

# Rewrite the pins' diffusion, model and gate statements. The other antenna statements (partial metal
# and the ratios already reached) stay where the writer put them, and ours go in place of the first
# statement replaced, or ahead of the pin's first port.
set source [open $lef_file]
set lines [split [read -nonewline $source] \n]
close $source
set output {}
set pin ""
set written 0
set kept 0
foreach line $lines {
    set word [lindex $line 0]
    if {$pin eq "" && $word eq "PIN" && [dict exists $statements [lindex $line 1]]} {
        set pin [lindex $line 1]
        set given {}
        set placed 0
        lappend output $line
        continue
    }
    if {$pin ne "" && $word in {ANTENNADIFFAREA ANTENNAMODEL ANTENNAGATEAREA}} {
        lappend given [string trim $line]
        if {!$placed} {
            lappend output {*}[dict get $statements $pin]
            set placed 1
        }
        continue
    }
    if {$pin ne "" && ($word eq "PORT" || $line eq "  END $pin")} {
        if {!$placed} { lappend output {*}[dict get $statements $pin] }
        set ours [lmap statement [dict get $statements $pin] {string trim $statement}]
        if {$ours eq $given} {
            incr kept
        } elseif {$given ne {}} {
            puts "pin antenna: $pin had {[join $given { }]}, now {[join $ours { }]}"
        }
        incr written
        set pin ""
    }
    lappend output $line
}
set target [open $lef_file w]
puts $target [join $output \n]
close $target
puts "pin antenna: wrote $written pins, $kept of them as the abstract writer had them"
if {$written != [dict size $statements]} {
    puts "pin antenna: FAIL [expr {[dict size $statements] - $written}] signal pins not found in $lef_file"
    exit 1
}
