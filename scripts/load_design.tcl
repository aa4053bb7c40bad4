# ============================================================================
# load_design.tcl : design and libraries for the checks
# ============================================================================

# CHECK_DESIGN names an .odb, or a .def with CHECK_LEFS. CHECK_LIBS lists the
# Liberty files, read for the slow corner only.
proc load_checked_design {} {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    set design $::env(CHECK_DESIGN)
    if {![file exists $design]} { error "no design at $design" }
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        foreach lef $::env(CHECK_LEFS) { read_lef $lef }
        read_def $design
    }
}

# A failure is counted and printed, and the script ends with the count.
set ::failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {name} {
    if {$::failures} {
        puts "$name: $::failures failures"
        exit 1
    }
    puts "$name: passed"
    exit 0
}
