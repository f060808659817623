set block [ord::get_db_block]
if {![info exists scan_chain_file]} {
    set scan_chain_file [file join [expr {[info exists build_dir] ? $build_dir : "build/echo_canceller"}] scan_chains.txt]
}

proc scan_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: the design has no port $name" }
    return $port
}

proc is_buffer {inst} {
    return [string match *__buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_flops {clock edge} {
    set flops {}
    foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {__se?df} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# chains 0 to 7 on core_clk, chain 8 on apb_clk
set domains {core_clk {0 1 2 3 4 5 6 7} apb_clk {8}}
set all_flops {}
dict for {clock chains} $domains {
    if {[get_clocks -quiet $clock] eq ""} { error "scan_stitch: no clock $clock, so the constraints must be read first" }
    set falling [scan_flops $clock fall]
    if {[llength $falling]} { error "scan_stitch: [llength $falling] $clock flops take the falling edge, such as [[lindex $falling 0] getName]" }
    dict set domain_flops $clock [scan_flops $clock rise]
    lappend all_flops {*}[dict get $domain_flops $clock]
}

# every flop is a scan flop of exactly one domain
set counted [dict create]
foreach inst $all_flops { dict incr counted [$inst getName] }
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_[0-9]+$} $master_name]} { error "scan_stitch: [$inst getName] ($master_name) was not swapped for a scan flop" }
    if {![regexp {__se?df} $master_name]} continue
    set seen [expr {[dict exists $counted [$inst getName]] ? [dict get $counted [$inst getName]] : 0}]
    if {$seen != 1} { error "scan_stitch: [$inst getName] is clocked by $seen of the chain clocks" }
}

# synchronizer stages stay in order, so that a first stage drives its second stage alone
set synchronizer_flops [dict create]
foreach inst $all_flops {
    set name [$inst getName]
    if {[string match *sync_stage*_reg* $name] || [string match *reset_sync* $name]} { dict set synchronizer_flops $name $inst }
}
set next_stage [dict create]
set has_previous [dict create]
dict for {name inst} $synchronizer_flops {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set follower [[$load getInst] getName]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $synchronizer_flops $follower]} {
            dict set next_stage $name $follower
            dict set has_previous $follower 1
        }
    }
    if {[string match *sync_stage1_reg* $name] && ![dict exists $next_stage $name]} {
        error "scan_stitch: synchronizer stage $name drives no second stage"
    }
}

# Each chain runs out along the lower half of a strip across the block and
# back along its upper half, so that it starts and ends at the edge of the scan
# ports. The flop that drives scan_out then lies beside its pin, where the
# port's half-period budget in func holds.
set core [$block getCoreArea]
set along [expr {[$core dx] >= [$core dy] ? 0 : 1}]
set across [expr {1 - $along}]

proc center_on {box axis} {
    return [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}

proc flop_count {entries} {
    set count 0
    foreach entry $entries { incr count [llength [lindex $entry 2]] }
    return $count
}

# entries in order, cut between segments into parts of nearly equal flop count
proc split_by_count {entries parts} {
    set total [flop_count $entries]
    set result [lrepeat $parts {}]
    set part 0
    set placed 0
    foreach entry $entries {
        set boundary [expr {round(double($total) * ($part + 1) / $parts)}]
        if {$placed >= $boundary && $part < $parts - 1} { incr part }
        lset result $part end+1 $entry
        incr placed [llength [lindex $entry 2]]
    }
    return $result
}

# segments of one leg in a serpentine whose columns run across the long axis,
# outward for a direction of 1 and back for -1
proc serpentine {entries direction} {
    if {![llength $entries]} { return {} }
    set along_values [lmap entry $entries { lindex $entry 0 }]
    set across_values [lmap entry $entries { lindex $entry 1 }]
    set low_along [tcl::mathfunc::min {*}$along_values]
    set spread [expr {max(1.0, double([tcl::mathfunc::max {*}$along_values] - $low_along + 1) * \
        ([tcl::mathfunc::max {*}$across_values] - [tcl::mathfunc::min {*}$across_values] + 1))}]

    # width that gives the shortest serpentine through evenly spread flops
    set column_width [expr {max(1.0, sqrt(3.0 * $spread / [llength $entries]))}]
    set keyed {}
    foreach entry $entries {
        lassign $entry position_along position_across segment
        set column [expr {$direction * int(($position_along - $low_along) / $column_width)}]
        set across_key [expr {abs($column) % 2 ? -$position_across : $position_across}]
        lappend keyed [list $column $across_key $segment]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# side of the scan ports along the long axis
set port_positions {}
dict for {clock chains} $domains {
    foreach chain $chains {
        lappend port_positions [center_on [[scan_port "scan_out\[$chain\]"] getBBox] $along]
    }
}
set core_middle [center_on $core $along]
set outward [expr {[tcl::mathfunc::max {*}$port_positions] < $core_middle ? 1 : -1}]

dict for {clock chains} $domains {
    if {![llength [dict get $domain_flops $clock]]} { error "scan_stitch: no $clock flop to stitch" }

    # segments at the place of their first flop
    set entries {}
    foreach inst [dict get $domain_flops $clock] {
        set name [$inst getName]
        if {[dict exists $has_previous $name]} continue
        set segment [list $inst]
        while {[dict exists $next_stage $name]} {
            set name [dict get $next_stage $name]
            lappend segment [dict get $synchronizer_flops $name]
            if {[llength $segment] > 8} { error "scan_stitch: the synchronizer through $name does not end" }
        }
        set box [$inst getBBox]
        lappend entries [list [center_on $box $along] [center_on $box $across] $segment]
    }

    # strips of equal flop count, the lowest to the chain whose scan_out lies lowest
    set chains_by_port [lsort -command [list apply {{a b} {
        set position_a [center_on [[scan_port "scan_out\[$a\]"] getBBox] $::across]
        set position_b [center_on [[scan_port "scan_out\[$b\]"] getBBox] $::across]
        expr {$position_a < $position_b ? -1 : $position_a > $position_b ? 1 : $a - $b}
    }}] $chains]
    foreach chain $chains {
        dict set chain_members $chain {}
        dict set chain_clock $chain $clock
    }
    set strips [split_by_count [lsort -integer -index 1 $entries] [llength $chains]]
    foreach chain $chains_by_port strip $strips {
        lassign [split_by_count $strip 2] lower upper
        set members {}
        foreach segment [concat [serpentine $lower $outward] [serpentine $upper [expr {-$outward}]]] {
            lappend members {*}$segment
        }
        dict set chain_members $chain $members
    }
}

# scan_in, through any port buffer, to the first flop and on from each Q
dict for {chain members} $chain_members {
    if {![llength $members]} { error "scan_stitch: chain $chain is empty" }
    set input [[scan_port "scan_in\[$chain\]"] getNet]
    while {[llength [$input getITerms]] == 1 && [is_buffer [[lindex [$input getITerms] 0] getInst]]} {
        set input [[[[lindex [$input getITerms] 0] getInst] findITerm X] getNet]
    }
    set previous $input
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out is tied off until now, behind port buffers at most
    set output_port [scan_port "scan_out\[$chain\]"]
    set net [$output_port getNet]
    set buffer_input NULL
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set net [$buffer_input getNet]
        set driver [driver_of $net]
    }
    if {$driver ne "NULL" && ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    if {$buffer_input ne "NULL"} {
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        $output_port disconnect
        $output_port connect $previous
    }

    # tie cells and nets that nothing reads any more
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            set in_use 0
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set in_use 1 } }
            if {!$in_use} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $net
    }
}

# chain list, in DEF names, for the scan shift simulation and the floorplan check
file mkdir [file dirname $scan_chain_file]
set listing [open $scan_chain_file w]
puts $listing "chain\tposition\tclock\tinstance"
dict for {chain members} $chain_members {
    set position 0
    set length 0
    set previous_box NULL
    foreach inst $members {
        puts $listing "$chain\t$position\t[dict get $chain_clock $chain]\t[$inst getName]"
        set box [$inst getBBox]
        if {$previous_box ne "NULL"} {
            incr length [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
        }
        set previous_box $box
        incr position
    }
    set port_box [[scan_port "scan_out\[$chain\]"] getBBox]
    set port_distance [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}]
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, the last %.0f um from scan_out" \
        $chain [dict get $chain_clock $chain] [llength $members] [expr {double($length) / [$block getDbUnitsPerMicron]}] \
        [expr {double($port_distance) / [$block getDbUnitsPerMicron]}]]
}
close $listing
