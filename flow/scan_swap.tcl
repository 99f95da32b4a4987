# Scan flops: every plain flop is replaced by its scan twin

source [file dirname [info script]]/load.tcl
load_design 1_floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# The chains are stitched after the first placement. Until then each scan
# input reads its own flop's output, which holds the flop in shift and adds
# no wire, and every scan enable is on the scan_en net.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_hold"]
    }
    [$twin findITerm SCD] connect [$output getNet]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by $scan_flop"

save_stage 2_scan
