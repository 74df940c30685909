# Procedures shared by the ECO stages of both levels

# Detailed route of an ECO on a routed database
# The router's ECO pass can stop with DRT-1231 (a pin without access point)
# on a net that the ECO did not touch and that the route stage had reached.
# After the first such stop the pin's net loses its wires and the router
# runs again. After a second stop every signal net loses its wires and the
# router routes the whole design from the global route's guides: in a tile
# ECO that dropped one net at a time, each of four runs stopped on another
# pin. The procedure returns 1 when the route finished and 0 when it did
# not, or when the log names no pin.
proc eco_detailed_route {log args} {
    set block [ord::get_db_block]
    set seen {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            return 1
        }
        puts "== ECO route attempt $attempt stopped: $message"
        if {$attempt == 2} {
            set dropped 0
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr dropped
                }
            }
            puts "== wires of all $dropped signal nets dropped, routing again from the guides"
            continue
        }
        set pin ""
        if {[file exists $log]} {
            set file [open $log]
            foreach line [split [read $file] "\n"] {
                if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
                    set pin $name
                }
            }
            close $file
        }
        if {$pin eq "" || $pin in $seen} {
            puts "== no new pin without access point in $log"
            return 0
        }
        lappend seen $pin
        # The log escapes the brackets; the database may or may not.
        set cut [string last / $pin]
        set inst_name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "== pin $pin not found"
            return 0
        }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "== wires of [$net getName] dropped for pin $pin, routing again"
    }
    return 0
}
