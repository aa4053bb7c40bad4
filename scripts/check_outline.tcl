# ============================================================================
# check_outline.tcl : tile utilization and outline at the floorplan
# ============================================================================

source [file join [file dirname [info script]] load_design.tcl]

# Targets of the specification
set utilization_target 56.0
set aspect_target      1.5
set utilization_margin 1.0
set aspect_margin      0.01

if {[catch {load_checked_design} message]} {
    puts "FAIL $message"
    exit 1
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Cells at the floorplan, scan flip-flops included and taps left out
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cells
}
if {!$cells} { fail "outline: the design holds no cells" }

set utilization [expr {100.0 * $cell_area / ([$core getDX] * double([$core getDY]))}]
set aspect      [expr {[$die getDY] / double([$die getDX])}]
set dbu         [$block getDbUnitsPerMicron]
puts [format "Die %.3f x %.3f um, %.3f times as tall as wide, utilization %.1f%% of the core" \
        [expr {[$die getDX] / double($dbu)}] [expr {[$die getDY] / double($dbu)}] $aspect $utilization]

if {abs($utilization - $utilization_target) > $utilization_margin} {
    fail [format "utilization: %.1f%%, the target is %.0f%%" $utilization $utilization_target]
}
if {abs($aspect / $aspect_target - 1.0) > $aspect_margin} {
    fail [format "outline: %.3f times as tall as wide, the target is %.1f" $aspect $aspect_target]
}

finish "check_outline"
