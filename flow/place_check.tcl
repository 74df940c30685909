# Placement checks

# Stop the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
source flow/common.tcl
set failures 0

proc fail {what} {
    global failures
    puts "FAIL $what"
    incr failures
}

# Read the placed design
puts "== reading $build_dir/5_place.odb"
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# Read each mode's constraints and keep what the reader says
# A pattern that matches nothing is only a warning to the reader, so the
# messages are collected and searched.
set ::npd_scan_free 1
set sdc_files [list constraints/$level.func.sdc constraints/$level.shift.sdc]
if {[info exists ::env(NPD_EXTRA_SDC)]} {
    lappend sdc_files $::env(NPD_EXTRA_SDC)
}
foreach sdc $sdc_files {
    if {![file exists $sdc]} {
        fail "constraints file $sdc is missing"
        continue
    }
    set messages ""
    tee -variable messages -quiet [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^.*(?:not found|matched no|no match).*$} $messages]
    if {[llength $unmatched]} {
        fail "$sdc has [llength $unmatched] constraints that match nothing"
        foreach line [lrange $unmatched 0 9] { puts "  $line" }
    } else {
        puts "PASS $sdc matches the design"
    }
    if {$sdc eq "constraints/$level.func.sdc"} {
        # The scan flops' SE and SI pins and the scan outputs stay open until
        # the chains are stitched, so they are listed apart and not counted.
        set setup_report ""
        tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints}
        set endpoints [regexp -all -line -inline {^\s+(\S+)$} $setup_report]
        set scan_pins 0
        set others {}
        foreach {line pin} $endpoints {
            if {[regexp {/(SE|SI)$|^scan_out\[} $pin]} {
                incr scan_pins
            } else {
                lappend others $pin
            }
        }
        puts "== $scan_pins scan pins and ports wait for chain stitching"
        if {[llength $others]} {
            fail "[llength $others] unconstrained endpoints in func"
            foreach pin [lrange $others 0 9] { puts "  $pin" }
        } elseif {![regexp {There are (\d+) unconstrained} $setup_report -> total] && [regexp -nocase {unconstrained} $setup_report]} {
            fail "check_setup output not understood"
        } else {
            puts "PASS no unconstrained endpoint in func apart from scan inputs"
        }
    }
}

# Check the macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "== [llength $macros] macros checked"

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open} {
    fail "$open supply pins are not connected"
} else {
    puts "PASS every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    } else {
        puts "PASS power grid of $net"
    }
}

puts "== $failures failures"
exit [expr {$failures ? 1 : 0}]
