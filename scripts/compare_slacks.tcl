lassign $argv label project handoff tolerance

proc figures {file} {
    set channel [open $file]
    set found {}
    foreach line [split [read -nonewline $channel] \n] {
        if {[llength $line] != 3} { error "$file: cannot read '$line'" }
        lassign $line check paths value
        dict set found "$check $paths" $value
    }
    close $channel
    if {[dict size $found] != 6} { error "$file: [dict size $found] figures, not 6" }
    return $found
}

if {[catch {
    set expected [figures $project]
    set given [figures $handoff]
} message]} {
    puts "sdc_check $label ERROR $message"
    exit 1
}

# COMPARISON
set failed 0
dict for {key value} $expected {
    if {![dict exists $given $key]} {
        puts "sdc_check $label $key missing in the hand-off run: FAIL"
        set failed 1
        continue
    }
    set other [dict get $given $key]
    if {$value eq "none" || $other eq "none"} {
        set verdict [expr {$value eq $other ? "PASS" : "FAIL"}]
        puts [format "sdc_check %s %-20s project %9s  hand-off %9s  %s" $label $key $value $other $verdict]
    } else {
        set difference [expr {abs($value - $other)}]
        set verdict [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
        puts [format "sdc_check %s %-20s project %9.3f  hand-off %9.3f  ps  difference %.3f  %s" \
            $label $key $value $other $difference $verdict]
    }
    if {$verdict eq "FAIL"} { set failed 1 }
}
if {$failed} {
    puts "sdc_check $label: FAIL"
    exit 1
}
puts "sdc_check $label: PASS"
