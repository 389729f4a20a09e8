# Scan insertion

namespace eval scan {}

proc scan::null {handle} {
    expr {$handle eq "" || $handle eq "NULL"}
}

proc scan::net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[scan::null $iterm]} { return "" }
    set net [$iterm getNet]
    if {[scan::null $net]} { return "" }
    return $net
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {[scan::null $bterm]} { error "scan: the design has no port $name" }
    set net [$bterm getNet]
    if {[scan::null $net]} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan::attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {![scan::null [$iterm getNet]]} { $iterm disconnect }
    if {$net ne ""} { $iterm connect $net }
}

proc scan::is_flop {cell} {
    regexp {^sg13g2_(s?dfrbpq?|sdfbbp)_[0-9]+$} $cell
}

proc scan::is_scan_flop {cell} {
    regexp {^sg13g2_sdf} $cell
}

# Remove tie cells that no longer drive anything
proc scan::drop_idle_ties {block} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
        set net [scan::net $inst [expr {[string match *hi [[$inst getMaster] getName]] ? "L_HI" : "L_LO"}]]
        if {$net ne "" && [llength [$net getITerms]] > 1} continue
        if {$net ne "" && [llength [$net getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        if {$net ne ""} { odb::dbNet_destroy $net }
        incr dropped
    }
    return $dropped
}

# Tell whether an instance stays off the chains
proc scan::kept_off {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Replace flip-flops by scan flip-flops and put every clock gate's test enable on scan_en,
# except for the instances that match one of the patterns
proc scan_swap {{keep_off {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [scan::port_net $block scan_en]

    set swapped 0
    set kept 0
    set gates 0
    set off 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]

        # leave registers that must outlast scan test, and their gates, as synthesized
        if {[scan::kept_off [$inst getName] $keep_off]} {
            if {[scan::is_flop $cell] || [regexp {^sg13g2_s?lgcp_} $cell]} {
                if {[scan::is_scan_flop $cell]} { error "scan_swap: [$inst getName] must stay off the chains but is a scan flop" }
                incr off
                continue
            }
        }

        # give a plain flop its scan twin of the same drive, with Q_N only where Q_N is read
        if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $cell -> plain drive]} {
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D RESET_B Q Q_N} {
                if {$pin eq "Q_N" && $plain eq "q"} continue
                dict set nets $pin [scan::net $inst $pin]
            }
            set twin sg13g2_sdfrbpq_$drive
            if {[dict exists $nets Q_N] && [dict get $nets Q_N] ne ""} { set twin sg13g2_sdfrbp_$drive }
            set master [$db findMaster $twin]
            if {[scan::null $master]} { error "scan_swap: the library has no $twin for $name" }
            if {[dict get $nets Q] eq ""} {
                dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
            }
            set status [$inst getPlacementStatus]
            set location [$inst getLocation]
            set orient [$inst getOrient]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $master $name]
            dict for {pin net} $nets { if {$net ne ""} { [$inst findITerm $pin] connect $net } }
            if {$status ne "NONE" && $status ne "UNPLACED"} {
                $inst setOrient $orient
                $inst setLocation {*}$location
                $inst setPlacementStatus $status
            }
            set cell $twin
            incr swapped
        } elseif {[scan::is_scan_flop $cell]} {
            incr kept
        }

        # hold each scan flop on its own output until the chains are stitched
        if {[scan::is_scan_flop $cell]} {
            set q [scan::net $inst Q]
            if {$q eq ""} {
                set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $q
            }
            scan::attach $inst SCE $scan_en
            scan::attach $inst SCD $q
            continue
        }

        # open every clock gate while scan_en is high
        if {$cell eq "sg13g2_lgcp_1"} {
            set name [$inst getName]
            set nets {}
            foreach pin {CLK GATE GCLK} { dict set nets $pin [scan::net $inst $pin] }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] $name]
            dict for {pin net} $nets { if {$net ne ""} { [$inst findITerm $pin] connect $net } }
            set cell sg13g2_slgcp_1
        }
        if {$cell eq "sg13g2_slgcp_1"} {
            if {[scan::net $inst SCE] ne $scan_en} {
                scan::attach $inst SCE $scan_en
                incr gates
            }
        }
    }

    set ties [scan::drop_idle_ties $block]
    puts "scan_swap: $swapped flip-flops swapped, $kept already scan, $gates clock gates moved to scan_en, $off flip-flops and gates kept off the chains, $ties idle tie cells removed"
}

# Follow a clock net back through gates and buffers to its port
proc scan::clock_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver [$net getFirstOutput]
        if {[scan::null $driver]} { error "scan: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        switch -regexp -- $cell {
            {^sg13g2_s?lgcp_} { set pin CLK }
            {^sg13g2_(buf|dlygate)} { set pin A }
            {^sg13g2_inv_} { set pin A; set inverted [expr {!$inverted}] }
            default { error "scan: clock net [$net getName] is driven by $cell [$inst getName], which stitching can't follow" }
        }
        set net [scan::net $inst $pin]
        if {$net eq ""} { error "scan: clock input of [$inst getName] is open" }
    }
    error "scan: clock net [$net getName] is too deep to follow"
}

# Tell where a data net comes from: a port, a constant, a flop's instance, or logic
proc scan::data_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port] }
        set driver [$net getFirstOutput]
        if {[scan::null $driver]} { return [list constant] }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie} $cell]} { return [list constant] }
        if {[scan::is_flop $cell]} { return [list flop $inst] }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} { return [list logic] }
        set net [scan::net $inst A]
        if {$net eq ""} { return [list constant] }
    }
    return [list logic]
}

# Tell whether a flop's output reaches nothing but one flop's data input
proc scan::feeds_one_flop {inst} {
    set loads {}
    set todo [list [scan::net $inst Q]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                lappend todo [scan::net [$iterm getInst] X]
            } else {
                lappend loads [list $cell [[$iterm getMTerm] getName]]
            }
        }
    }
    expr {[llength $loads] == 1 && [scan::is_flop [lindex $loads 0 0]] && [lindex $loads 0 1] eq "D"}
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order units along rows of alternating direction, starting and ending at the west end
proc scan::serpentine {units where} {
    set count [llength $units]
    if {$count < 3} { return [lsort -integer -index 0 [lmap unit $units { list [lindex [dict get $where $unit] 0] $unit }]] }
    set ys [lmap unit $units { lindex [dict get $where $unit] 1 }]
    set xs [lmap unit $units { lindex [dict get $where $unit] 0 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, $high - $low)}]

    # Take rows about sqrt(3 A / n) high, which balances the run along a row
    # against the zigzag across it, and an even count to end at the west end.
    set pitch [expr {sqrt(3.0 * $width * $height / $count)}]
    set rows [expr {max(2, 2 * int(round($height / (2.0 * $pitch))))}]
    set band [expr {double($height) / $rows}]

    set placed {}
    foreach unit $units {
        lassign [dict get $where $unit] x y
        set row [expr {min($rows - 1, int(($y - $low) / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] { list 0 [lindex $entry 2] }
}

# Shorten an order by reversing short stretches where that saves wire, keeping both ends
proc scan::untangle {order where {window 40} {passes 3}} {
    set points [lmap unit $order { dict get $where $unit }]
    set count [llength $order]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set gained 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $points $i]
            set b [lindex $points $i+1]
            set ab [scan::distance $a $b]
            set last [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $points $j]
                set d [lindex $points $j+1]
                set delta [expr {[scan::distance $a $c] + [scan::distance $b $d] - $ab - [scan::distance $c $d]}]
                if {$delta < 0} {
                    set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
                    set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
                    set b [lindex $points $i+1]
                    set ab [scan::distance $a $b]
                    incr gained
                }
            }
        }
        if {!$gained} break
    }
    return $order
}

# Stitch the scan chains by location, from scan_in[k] to the gate that drives scan_out[k]
proc scan_stitch {{chains 8} {gate_name {u_scan_out.g_chain[%d].u_gate}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    # find each scan flop's clock and place
    set flops {}
    set domain {}
    set where {}
    foreach inst [$block getInsts] {
        if {![scan::is_scan_flop [[$inst getMaster] getName]]} continue
        if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed yet" }
        set clock [scan::net $inst CLK]
        if {$clock eq ""} { error "scan_stitch: [$inst getName] has no clock" }
        lassign [scan::clock_port $clock] port inverted
        if {$inverted} { error "scan_stitch: [$inst getName] takes the falling edge of $port, which the lockup latches don't allow for" }
        lappend flops $inst
        dict set domain $inst $port
        dict set where $inst [scan::centre $inst]
    }
    set total [llength $flops]
    if {$total < $chains} { error "scan_stitch: only $total scan flops for $chains chains" }

    # Keep a synchronizer's first stage directly ahead of its second, so that
    # no chain ends on a first stage and its output gains no other load.
    set leads {}
    set led {}
    foreach inst $flops {
        set q [scan::net $inst Q]
        set loads [lmap iterm [$q getITerms] {
            if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || [llength [$q getBTerms]]} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
        if {[dict get $domain $next] ne [dict get $domain $inst]} continue
        set d [scan::net $inst D]
        set source [expr {$d eq "" ? [list constant] : [scan::data_source $d]}]
        switch [lindex $source 0] {
            port - constant {}
            flop {
                set from [lindex $source 1]
                if {![dict exists $domain $from] || [dict get $domain $from] eq [dict get $domain $inst]} continue
            }
            default continue
        }
        dict set leads $inst $next
        dict set led $next $inst
    }

    # group flops into units that stay together
    set units {}
    set members {}
    foreach inst $flops {
        if {[dict exists $led $inst]} continue
        set unit [list $inst]
        while {[dict exists $leads [lindex $unit end]]} { lappend unit [dict get $leads [lindex $unit end]] }
        lappend units $inst
        dict set members $inst $unit
    }
    set primary [lindex [lsort -integer -decreasing -index 1 [lmap port [lsort -unique [dict values $domain]] {
        list $port [llength [lsearch -all -exact [dict values $domain] $port]]
    }]] 0 0]

    # cut the die into one strip of units per chain, south to north, with lengths within one flop
    set sizes {}
    for {set k 0} {$k < $chains} {incr k} {
        lappend sizes [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
    }
    set pool [lmap entry [lsort -integer -index 0 [lmap unit $units { list [lindex [dict get $where $unit] 1] $unit }]] { lindex $entry 1 }]
    set strips {}
    for {set k 0} {$k < $chains} {incr k} {
        set room [lindex $sizes $k]
        set strip {}
        set skipped {}
        set rest {}
        foreach unit $pool {
            set length [llength [dict get $members $unit]]
            if {$room == 0} {
                lappend rest $unit
            } elseif {$length <= $room} {
                lappend strip $unit
                incr room -$length
            } else {
                lappend skipped $unit
            }
        }
        if {$room != 0} { error "scan_stitch: can't fill chain $k to [lindex $sizes $k] flops" }
        set pool [concat $skipped $rest]
        lappend strips $strip
    }
    if {[llength $pool]} { error "scan_stitch: [llength $pool] units left over after the last chain" }

    # find the output gates
    set gates {}
    for {set k 0} {$k < $chains} {incr k} { dict set gates [format $gate_name $k] $k }
    set gate_of {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[dict exists $gates $plain]} { dict set gate_of [dict get $gates $plain] $inst }
    }
    for {set k 0} {$k < $chains} {incr k} {
        if {![dict exists $gate_of $k]} { error "scan_stitch: no instance [format $gate_name $k]" }
    }

    set tie_master [$db findMaster sg13g2_tiehi]
    set lockup_master [$db findMaster sg13g2_dllrq_1]
    set lockups 0
    set wire_total 0
    for {set k 0} {$k < $chains} {incr k} {
        set strip [lindex $strips $k]

        # Run the main clock's flops out and back, then the other clocks' flops,
        # and end on the main clock's last unit, with a lockup latch at each change
        # of clock, so that scan_in and scan_out only meet the main clock.
        set order {}
        set others {}
        foreach port [concat [list $primary] [lsort [lsearch -all -inline -exact -not [lsort -unique [dict values $domain]] $primary]]] {
            set group [lmap unit $strip { if {[dict get $domain $unit] eq $port} { set unit } else continue }]
            if {![llength $group]} continue
            set group [scan::untangle [lmap entry [scan::serpentine $group $where] { lindex $entry 1 }] $where]
            if {$port eq $primary} {
                set order $group
            } else {
                lappend others {*}$group
            }
        }
        # End on a unit whose last flop feeds more than one flop's data input,
        # which no synchronizer's first stage does, even where buffers hid one.
        set tail [llength $order]
        while {$tail > 0 && [scan::feeds_one_flop [lindex [dict get $members [lindex $order $tail-1]] end]]} { incr tail -1 }
        if {$tail == 0} { error "scan_stitch: chain $k has no flop on $primary to end on" }
        set order [concat [lreplace $order $tail-1 $tail-1] [lrange $order $tail-1 $tail-1]]
        if {[llength $others]} {
            if {[llength $order] < 2} { error "scan_stitch: chain $k has too few flops on $primary to start and end on it" }
            set order [concat [lrange $order 0 end-1] $others [lrange $order end end]]
        }
        set sequence [concat {*}[lmap unit $order { dict get $members $unit }]]

        # connect scan_in, the flops, lockups and the output gate
        set from [scan::port_net $block "scan_in\[$k\]"]
        set previous ""
        set length 0
        set changes 0
        foreach inst $sequence {
            if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$changes"]
                set tie [odb::dbInst_create $block $tie_master "scan_tie_${k}_$changes"]
                set high [odb::dbNet_create $block "scan_tie_${k}_${changes}_high"]
                set out [odb::dbNet_create $block "scan_lockup_${k}_${changes}_q"]
                incr changes
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $from
                [$latch findITerm GATE_N] connect [scan::net $previous CLK]
                [$latch findITerm Q] connect $out
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$previous getLocation]
                    $cell setPlacementStatus PLACED
                }
                set from $out
                incr lockups
            }
            scan::attach $inst SCD $from
            if {$previous ne ""} { incr length [scan::distance [dict get $where $previous] [dict get $where $inst]] }
            set from [scan::net $inst Q]
            set previous $inst
            if {[dict exists $leads $inst] && $inst eq [lindex $sequence end]} {
                error "scan_stitch: chain $k would end on the first stage [$inst getName]"
            }
        }
        scan::attach [dict get $gate_of $k] B $from
        set wire_total [expr {$wire_total + $length}]
        puts [format "scan_stitch: chain %d has %d flops from %s to %s, %.1f mm between flops" \
            $k [llength $sequence] [[lindex $sequence 0] getName] [[lindex $sequence end] getName] \
            [expr {$length / 1000.0 / [$block getDbUnitsPerMicron]}]]
    }

    set ties [scan::drop_idle_ties $block]
    global_connect
    puts [format "scan_stitch: %d flops in %d chains, %d lockup latches, %d synchronizer stages kept in order, %.1f mm between flops, %d idle tie cells removed" \
        $total $chains $lockups [dict size $leads] [expr {$wire_total / 1000.0 / [$block getDbUnitsPerMicron]}] $ties]
}
