# Port hold round of ime at FF alone (round 3)

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints choose when they are read. With
# several corners loaded it is chosen for all of them at once, and on run
# route-9's final database such a session read every input port path 1.7 ps
# better at FF than a session of FF alone, which chooses as sign-off does.
# This round times FF alone in the functional mode, with the extraction read
# first, and repairs hold on the paths from the pixel and predictor data
# inputs and the scan inputs, the only ones under the margin. The data
# paths have 188 ps (pix_tdata) and 199 ps (pred_data) of setup slack at
# SS, and a scan input drives one SI pin with half the period as its
# budget, so delay cells do not use that up. pred_valid has only 35 ps,
# and it and the other control inputs are left out.
#
# The margin on these paths is 10 ps, not the 5 ps of the other rounds.
# The detailed route reshapes port nets that a round did not touch, and
# moved such paths by up to 4.3 ps in run route-7 (pix_tdata[248], 6.9 to
# 3.9 fF) and by 9.1 ps in run route-8 (pix_tdata[123], 9.8 to 4.4 fF).
# The closing rounds after this one judge every corner and mode on the
# extraction of its result and mend what the route moved.

source [file dirname [info script]]/round.tcl
set stage $::env(IME_IN)
set result $::env(IME_RESULT)

open_port_round $stage
proc say_hold {stage} {
  puts [format "%-10s hold FF %.1f ps (TNS %.1f)" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
say_hold "extracted"

# Leave every path from a register or an SRAM out of the repair
hold_from_ports_only
set port_margin 10
set ports [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin]
puts "[llength $ports] input port paths under $port_margin ps of hold at FF"
foreach path_end $ports {
  puts [format "  %-28s %-40s %.1f ps" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# Leave the other inputs out too, and repair hold with the delay cells
hold_from_inputs {pix_tdata* pred_data* scan_in*}
set changed [repair_port_hold $port_margin]
say_hold "repaired"

# Legalize and reroute the changed cells
legalize $changed
reroute $changed {} $result
