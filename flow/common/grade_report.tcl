# ==================================================================
# grade_report.tcl
# Slack report of one grade timing session
# ==================================================================

# Report PATH for the check of DELAY (max or min), headed by the
# session's FIGURES, a list of names and values; scripts/grade_summary.py
# reads it.
proc grade_report {path figures delay} {
    lappend figures \
        setup_wns_ps  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns_ps  [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        setup_failing [sta::endpoint_violation_count max] \
        hold_wns_ps   [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        hold_tns_ps   [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        hold_failing  [sta::endpoint_violation_count min]

    file mkdir [file dirname $path]
    set report [open $path w]
    puts $report "== figures"
    foreach {name value} $figures {
        puts $report [format "%-14s %s" $name $value]
    }

    # Worst endpoint of each path group, every failing endpoint, and the
    # worst paths of each group
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1 -format end -digits 3
    puts $report "== groups\n[sta::redirect_string_end]"
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3
    puts $report "== endpoints\n[sta::redirect_string_end]"
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1
    puts $report "== paths\n[sta::redirect_string_end]"
    puts $report "== end"
    close $report
}
