# Scan swap

source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb
read_sdc $::env(PNC_SDC)
set_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan: the port scan_en has no net"
}

# Swap the flops
# The kit's scan flops have pins D, SI, SE, CLK and QN. swapMaster refuses a
# master with more pins, so each flop is rebuilt under its own name with
# the same nets. SI stays open until the chains are stitched by place.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: swapped $swapped flip-flops for scan flip-flops"

# Refuse storage that scan cannot reach
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|DFFASR)} $master]} {
        error "scan: [$inst getName] ($master) has no scan twin"
    }
}

# Put scan_en on every clock gate's test enable
# Gates that synthesis inferred have SE tied low; their tie cells go too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old eq $scan_en} continue
    if {$old ne "NULL"} {
        $enable disconnect
        lappend ties $old
    }
    $enable connect $scan_en
    incr gates
}
set removed 0
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "scan: $gates clock gates now take scan_en, $removed tie cells removed"

# Join the new cells to the supplies
global_connect

save_stage 2_scan
