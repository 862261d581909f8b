# worst setup and hold slack through the driver of each start net named, in a list of net and kind
proc net_slacks {path nets} {
    set channel [open $path w]
    puts $channel "net\tkind\tsetup_ns\thold_ns"
    foreach {name kind} $nets {
        set driver ""
        foreach iterm [[$::block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        set slacks {}
        foreach {scene check} {func_slow max func_fast min} {
            set worst none
            foreach path [find_timing_paths -through [get_pins [string map {\\ {}} $driver]] -path_delay $check -scene $scene -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
        }
        puts $channel [join [list [string map {\\ {}} $name] $kind {*}$slacks] \t]
    }
    close $channel
}
