source [file join [file dirname [info script]] common.tcl]

read_db $build/global_place.odb
load_timing
estimate_parasitics -placement
set report [open $reports/place_timing.txt w]

# unconstrained endpoints and unclocked registers stop the flow
sta::redirect_string_begin
check_setup -verbose
set problems {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set line [string trim $line]
  # scan inputs are tied until the chains are stitched, and the synchronizer's first stage carries the reset's max-delay bound
  if {$line eq "" || [string match */SI $line] || [string match {u_sync_*.reset_meta*/D} $line] || [string match "Warning: There are * unconstrained endpoints." $line]} continue
  # the resets are asynchronous and have no input delay by design
  if {$line in {rst_core_n rst_fabric_n} || [string match "Warning: There are * input ports missing set_input_delay." $line]} continue
  lappend problems $line
}
set problems [join $problems "\n"]
puts $report "check_setup: [expr {$problems eq "" ? "clean" : $problems}]"
if {$problems ne ""} {
  close $report
  error "check_setup: $problems"
}
close $report

set report [open $reports/place_timing.txt a]
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "worst hold slack %.1f ps (before hold repair)" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# worst endpoint of each unit, by the register's hierarchical name
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max 60] {
  set pin [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  if {[regexp {^(u_traversal\.u_[a-z_]+|u_[a-z_]+)} $pin -> unit]} {} else { set unit ports }
  set slack [expr {1e12 * [$path_end slack]}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $pin]
  }
}
puts $report [format "%-28s %9s  %s" unit slack_ps "start -> end"]
dict for {unit entry} $worst {
  lassign $entry slack start pin
  puts $report [format "%-28s %9.1f  %s -> %s" $unit $slack $start $pin]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
puts [exec cat $reports/place_timing.txt]
