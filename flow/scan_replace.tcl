set previous 1_floorplan
source flow/load.tcl

# Every flop becomes its scan twin under the same name, place and connections. The scan enable
# goes to SCE now, and SCD is tied to the chain when the chains are stitched after placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {__(e?df)} [$master getName] {__s\1} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $::env(FLOW_DIR)/2_scan.odb
write_def $::env(FLOW_DIR)/2_scan.def
