# Scan flop replacement

# The kit's scan_replace is broken on this machine, so every flop is rebuilt in odb. The scan flop
# has pins the plain one lacks, which rules out swapMaster.
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_replace: no net on port scan_en"
}
set scan_enable [$enable_port getNet]

# flops to replace
set flops {}
set strays {}
set flavors {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_\w+)$} $master -> drive suffix]} {
        lappend flops $inst [$db findMaster SDFH${drive}_$suffix]
        dict incr flavors $suffix
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend strays "[$inst getName] ($master)"
    }
}
if {[llength $strays]} {
    error "scan_replace: [llength $strays] sequential cells have no scan twin: [lrange $strays 0 9]"
}
if {![llength $flops]} {
    error "scan_replace: no DFFHQN flop in the design"
}

# replace
set enables {}
foreach {inst scan_master} $flops {
    if {$scan_master eq "NULL"} {
        error "scan_replace: no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    $flop setOrient $orientation
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    lappend enables [list $name [$flop findITerm SE]]
}

# SE buffer tree
# A single scan_en net to every flop stalls the timing-driven placer, which rebuilds its Steiner tree
# on each repair step. The tree is built in name order, so that flops of one module share a buffer,
# and repair resizes and rebuffers it once cells are placed.
set fanout 24
set flavor [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavors] 0]
set buffer_master [$db findMaster BUFx4f_$flavor]
if {$buffer_master eq "NULL"} {
    error "scan_replace: no buffer BUFx4f_$flavor"
}
set loads [lmap entry [lsort -index 0 $enables] { lindex $entry 1 }]
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set name scan_enable_${level}_[llength $drivers]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
            $load connect $net
        }
        lappend drivers [$buffer findITerm A]
    }
    incr buffers [llength $drivers]
    set loads $drivers
    incr level
}
foreach load $loads {
    $load connect $scan_enable
}

puts "scan_replace: [llength $enables] flops replaced by scan flops, SE from [$scan_enable getName] through $buffers buffers in $level levels"
