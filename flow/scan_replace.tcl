set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, past any port buffer
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { error "scan_replace: the design has no port scan_en" }
set scan_enable [$scan_enable_port getNet]
while {[llength [$scan_enable getITerms]] == 1} {
    set load [lindex [$scan_enable getITerms] 0]
    if {![string match *__buf_* [[[$load getInst] getMaster] getName]]} break
    set scan_enable [[[$load getInst] findITerm X] getNet]
}

# swap every flop for its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} continue
    set twin [$db findMaster ${library}s$cell]
    if {$twin eq "NULL"} { error "scan_replace: [$inst getName] ($master_name) has no scan twin" }

    # the masters differ in their pins, so a new instance takes over the connections. The timer then drops
    # every constraint that named the old instance, and later steps must read the constraints again
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm isSpecial] }
    }
    set region [$inst getRegion]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set fixed_logic [$inst isDoNotTouch]
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net special} $connections {
        [$inst findITerm $pin] disconnect
        set iterm [$scan_flop findITerm $pin]
        $iterm connect $net
        if {$special} { $iterm setSpecial }
    }
    odb::dbInst_destroy $inst
    if {$fixed_logic} { $scan_flop setDoNotTouch 1 }
    if {$region ne "NULL"} { $region addInst $scan_flop }
    if {$group ne "NULL"} { $group addInst $scan_flop }
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setOrigin {*}$origin
        $scan_flop setPlacementStatus $status
    }

    # the stitch later replaces this hold loop by the chain
    set q [$scan_flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "${name}_scan_q"] }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [$q getNet]
    incr swapped
}
if {!$swapped} { error "scan_replace: the design has no flop to swap" }

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        if {[$test_enable getNet] ne "NULL"} { $test_enable disconnect }
        $test_enable connect $scan_enable
    }
    incr gates
}

puts "scan_replace: $swapped flops swapped for scan flops, $gates clock gates enabled by [$scan_enable getName]"
