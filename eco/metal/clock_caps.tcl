# capacitance of every clock net at the slow corner, by the stage's extraction
proc clock_caps {path} {
    set channel [open $path w]
    puts $channel "net\trule\tload_fF"
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set name [string map {\\ {}} [$net getName]]
        set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}]
        set load [[sta::find_net $name] capacitance [sta::find_scene func_slow] max]
        puts $channel [format "%s\t%s\t%.2f" $name $rule [expr {$load * 1e15}]]
    }
    close $channel
}
