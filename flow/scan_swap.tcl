# ============================================================================
# scan_swap.tcl : flip-flops to scan flip-flops
# ============================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_swap: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell left without loads goes with its net
proc drop_tie {net} {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} return
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Each DFFHQNx<n> becomes the SDFHx<n> of its flavour under the same name.
# SI stays open until the chains are stitched after the first placement.
proc swap_to_scan {} {
    set block     [ord::get_db_block]
    set db        [ord::get_db]
    set scan_en   [port_net $block scan_en]
    set test_mode [port_net $block test_mode]

    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $name" }

        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }

    # Clock gates open on test_mode
    set gates 0
    set clock_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
    }] ?*]
    foreach inst $clock_gates {
        set enable [$inst findITerm SE]
        set old [$enable getNet]
        if {$old eq $test_mode} continue
        if {$old ne "NULL"} {
            $enable disconnect
            drop_tie $old
        }
        $enable connect $test_mode
        incr gates
    }

    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "Scan: $swapped flip-flops swapped, $gates clock gates on test_mode"
}

swap_to_scan
