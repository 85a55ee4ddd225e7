# Port buffers at the pins

# Buffer every signal port but the clock, and place each buffer on the free sites nearest its pin. The
# buffers and the wires to their pins are kept from every later repair and move, so that the top sees
# one short wire and one cell at each pin. The flow's own port buffering is off (DONT_BUFFER_PORTS).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_cell $::env(PORT_INPUT_BUFFER)
set output_cell $::env(PORT_OUTPUT_BUFFER)
set skip_ports $::env(PORT_BUFFER_SKIP)

# Collect the free stretches of each row
# Rows are cut around the macros, so only cells placed so far can take sites.
set ::port_rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    lappend ::port_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
}
set ::port_taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row $::port_rows {
        lassign $row handle x0 y0 x1 y1
        if {[$box yMin] < $y1 && $y0 < [$box yMax]} {
            dict lappend ::port_taken $handle [list [$box xMin] [$box xMax]]
        }
    }
}

# Find the free site nearest a point for a cell of the given width, as {distance x row}
proc nearest_site {px py width} {
    set best {}
    foreach row $::port_rows {
        lassign $row handle x0 y0 x1 y1 step
        set dy [expr {abs(($y0 + $y1) / 2.0 - $py)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $::port_taken $handle] ? [dict get $::port_taken $handle] : {}}]]
        set want [expr {$px - $width / 2.0}]
        set x [expr {$x0 + max(0, min(($x1 - $x0 - $width) / $step, round(($want - $x0) / double($step)))) * $step}]

        # Step outwards from the wanted site to the first one that overlaps nothing
        for {set offset 0} {$offset * $step <= $x1 - $x0} {incr offset} {
            set found ""
            foreach candidate [list [expr {$x - $offset * $step}] [expr {$x + $offset * $step}]] {
                if {$candidate < $x0 || $candidate + $width > $x1} continue
                set clear 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found $candidate
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} continue
        set distance [expr {abs($found + $width / 2.0 - $px) + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $found $row]
        }
    }
    return $best
}

# Buffer the ports
set placed 0
set left {}
set worst 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $skip_ports} continue
    if {[llength [$net getITerms]] == 0} {
        lappend left "$name (unconnected)"
        continue
    }

    # Leave outputs that a tie cell holds
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && [string match sg13g2_tie* [$driver getName]]} {
        lappend left "$name (held by [$driver getName])"
        continue
    }

    # Insert the buffer, between the pin and everything else on its net
    regsub -all {[^A-Za-z0-9]+} $name _ base
    set base [string trimright $base _]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $input_cell -net [$net getName] -buffer_name port_${base} \
            -net_name port_${base}_wire]
    } else {
        set buffer [insert_buffer -buffer_cell $output_cell -load_pins [get_ports $name] \
            -buffer_name port_${base} -net_name port_${base}_wire]
    }
    set inst [$block findInst [get_full_name $buffer]]
    set master [$inst getMaster]

    # Place it on the free sites nearest the pin
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set site [nearest_site $px $py [$master getWidth]]
    if {$site eq ""} {
        error "port buffers: no free site for the buffer of $name"
    }
    lassign $site distance x row
    set handle [lindex $row 0]
    $inst setOrient [lindex $row 6]
    $inst setLocation $x [lindex $row 2]
    $inst setPlacementStatus FIRM
    dict lappend ::port_taken $handle [list $x [expr {$x + [$master getWidth]}]]
    set worst [expr {max($worst, $distance / $dbu)}]

    # Keep the buffer and its pin's wire as they are
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    incr placed
}
puts [format "port buffers: %d placed, the farthest %.1f um from its pin" $placed $worst]
foreach port $left {
    puts "port buffers: no buffer for $port"
}
