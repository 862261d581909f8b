set out_dir $::env(CHECK_DIR)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# netlists without fill, taps and decaps
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_*}
write_verilog -remove_cells $physical_cells $out_dir/htb.v

# chain order
# A chain runs from scan_in through buffers and inverters to one SCD pin, and from that flop's
# Q on to the next, until it reaches scan_out.
proc follow {net} {
    set pins {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend pins [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend pins [list flop [$iterm getInst] $inverted]
            } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|dly)} [$master getName]]} {
                # inverting cells drive Y, the others X
                set inst [$iterm getInst]
                foreach output {X Y} flip {0 1} {
                    set driven [$inst findITerm $output]
                    if {$driven ne "NULL" && [$driven getNet] ne "NULL"} {
                        lappend nets [list [$driven getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return $pins
}

# Spare flops (spare_<group>_flop) stay off every chain, with D and SCD on their group's tie.
set flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        incr flops
    }
}

set failed 0
foreach inst $spare_flops {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_flop$} $name -> group]} {
        puts "spare flop $name: not named spare_<group>_flop"
        set failed 1
        continue
    }
    set tie [$block findInst spare_${group}_tie]
    set tie_output [expr {$tie eq "NULL" ? "NULL" : [$tie findITerm LO]}]
    foreach pin {D SCD} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $tie_output eq "NULL" || [$tie_output getNet] ne $net} {
            puts "spare flop $name: $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not the LO output of spare_${group}_tie"
            set failed 1
        }
    }
}

set args {}
set stitched 0
set spares_reached 0
for {set index 0} {$index < 9} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set parity 0
    set seen [dict create]
    while 1 {
        set pins [follow $net]
        if {[llength $pins] != 1} {
            puts "chain $index: [llength $pins] loads after $length flops"
            set failed 1
            break
        }
        lassign [lindex $pins 0] kind target inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                puts "chain $index: ends on $target"
                set failed 1
            }
            break
        }
        if {[lsearch -exact $spare_flops $target] >= 0} {
            puts "chain $index: passes through spare flop [$target getName] after $length flops"
            incr spares_reached
            set failed 1
            break
        }
        if {[dict exists $seen $target]} {
            puts "chain $index: loops back to [$target getName]"
            set failed 1
            break
        }
        dict set seen $target 1
        incr length
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            puts "chain $index: ends on [$target getName], whose Q is unconnected"
            set failed 1
            break
        }
    }
    puts "chain $index: $length flops[expr {$parity ? ", inverting" : ""}]"
    incr stitched $length
    lappend args +length$index=$length +invert$index=$parity
}
puts "scan flops: $flops, on chains: $stitched"
puts "spare flops: [llength $spare_flops], [expr {$spares_reached ? "$spares_reached on a chain" : "off every chain"}]"
if {$stitched != $flops} { set failed 1 }

set channel [open $out_dir/chains.args w]
puts $channel [join $args \n]
close $channel

# functional copy for equivalence
foreach index {0 1 2 3 4 5 6 7 8} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$index\]"]
}
write_verilog -remove_cells $physical_cells $out_dir/htb_functional.v

if {$failed} { error "scan chains are broken" }
