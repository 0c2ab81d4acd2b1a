# Shared procedures of the layout checks

set ::check_failures 0

# Report one check and count a failure
proc check {name ok text} {
    if {$ok} {
        puts "check: PASS $name: $text"
    } else {
        puts "check: FAIL $name: $text"
        incr ::check_failures
    }
}

# End with the verdict
proc check_verdict {what} {
    if {$::check_failures} {
        puts "check: $what: $::check_failures failed"
        exit 1
    }
    puts "check: $what: all passed"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The unit of a cell: its first level name (u_lane ..), else pnc
proc unit_of_instance {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return pnc
}
