# SLEW AND CAPACITANCE ON ROUTED WIRES
# A routed top keeps limit_margin percent of each slew and capacitance limit in hand (the level's
# settings), on this flow's extraction at the corners loaded.

# The worst pin's slack as a share of its limit, in percent: slew, then capacitance.
proc limit_shares {} {
    list [expr {100.0 * [sta::max_slew_check_slack_limit]}] [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
}

proc report_limits {} {
    set shares [limit_shares]
    utl::report [format "limits: worst slew slack %.2f%%, capacitance slack %.2f%% of the limit" {*}$shares]
    return $shares
}

proc check_limits {} {
    lassign [report_limits] slew cap
    if {$slew < $::limit_margin || $cap < $::limit_margin} {
        error "limits: a pin keeps less than $::limit_margin% of its slew or capacitance limit"
    }
    utl::report "limits: PASS at a margin of $::limit_margin%"
}
