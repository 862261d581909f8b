set source_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set kit_dir [lindex $argv 0]
set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set macro sky130_sram_1kbyte_1rw1r_32x256_8

file delete -force $kit_dir
file mkdir $kit_dir

# every view but the withdrawn macro's
foreach view {lef lib gds verilog} {
    file mkdir $kit_dir/$view
    foreach path [glob -directory $source_dir/$view *] {
        if {[string match *$withdrawn* [file tail $path]]} continue
        file copy $path $kit_dir/$view/
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The macro LEF states no gate area, so the router cannot see antennas into its inputs.
# Give every input pin the area of a small gate so that repair protects them.
set lef $kit_dir/lef/$macro.lef
set out {}
set pin_is_input 0
foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*PIN\s} $line]} { set pin_is_input 0 }
    if {[regexp {^\s*DIRECTION\s+INPUT} $line]} {
        set pin_is_input 1
        lappend out $line "      ANTENNAGATEAREA 0.06 ;"
        continue
    }
    lappend out $line
}
write_text $lef [join $out \n]

# The typical view limits slew on address and mask pins to 0.04 ns, which no cell of the
# library can drive, and its tables end at that slew. Every input pin but the clocks takes the
# view's default limit of 0.5 ns instead, because the timer accepts no pin in set_max_transition.
set macro_input_slew 0.5
set lib $kit_dir/lib/${macro}_TT_1p8V_25C.lib
set out {}
set group ""
foreach line [split [read_text $lib] \n] {
    if {[regexp {^\s*max_transition\s*:} $line]} continue
    regexp {^\s*(?:bus|pin)\((\w+)} $line -> group
    lappend out $line
    if {[regexp {^\s*direction\s*:\s*input\s*;} $line] && ![string match clk* $group]} {
        lappend out "        max_transition : $macro_input_slew ;"
    }
}
write_text $lib [join $out \n]

# the withdrawn macro must be gone from every view
foreach path [glob -directory $kit_dir */*] {
    if {[string match *$withdrawn* [file tail $path]]} { error "withdrawn macro in $path" }
}
if {[string first $withdrawn [read_text $lef]] >= 0} { error "withdrawn macro named in $lef" }
puts "macro views in $kit_dir: [llength [glob -directory $kit_dir */*]] files"
