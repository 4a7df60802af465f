# the scan enable in shift mode at one corner: openroad -exit scan_enable_check.tcl with CHECK_DB and CHECK_CORNER
# set. The shift-mode constraints time scan_en as a port on both clocks; this check finds the timed paths from it
# to each kind of pin that it enables (the scan flops' SE, the clock gates' test enable SE and the SRAM macros'
# enables behind their scan_en gates) and fails where a pin of a kind has no timed path, or a path misses setup or
# hold.
# With CHECK_PLANT_CASE=1 it adds the constant that the shift-mode constraints once held scan_en at, for its
# failure test (make check-scan-enable-selftest).
source [file join [file dirname [info script]] .. common.tcl]
set db_path $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set lib_dir [expr {[info exists ::env(CHECK_LIB_DIR)] ? $::env(CHECK_LIB_DIR) : "$build/lib"}]
set plant_case [expr {[info exists ::env(CHECK_PLANT_CASE)] && $::env(CHECK_PLANT_CASE) eq "1"}]
read_db $db_path
set block [ord::get_db_block]
set report_path $reports/[file rootname [file tail $db_path]]_scan_enable_$corner.txt
set report [open $report_path w]
puts $report "scan_en in shift mode, $db_path at $corner"
set misses 0

proc item {name ok text} {
  global misses report
  set line "[expr {$ok ? "PASS" : "MISS"}] $name: $text"
  puts $line
  puts $report $line
  if {!$ok} { incr misses }
}

proc examples {names} {
  return [expr {[llength $names] ? ", such as [lrange $names 0 3]" : ""}]
}

proc finish {} {
  global misses report report_path corner
  close $report
  if {$misses} {
    puts "SCAN ENABLE CHECK FAILED at $corner: $misses misses, report $report_path"
    exit 1
  }
  puts "SCAN ENABLE CHECK PASSED at $corner, report $report_path"
}

source $flow_dir/check/corner_session.tcl
read_corner_liberty
source $platform/setRC.tcl
set parasitics [read_check_parasitics scan_enable]
puts $report "parasitics $parasitics"

# the shift-mode constraints as sign-off reads them once the tree is built: port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints $flow_dir/../constraints/shift.sdc
set_propagated_clock [all_clocks]
if {$plant_case} {
  set_case_analysis 1 [get_ports scan_en]
  puts $report "planted: set_case_analysis 1 on scan_en"
}

# the pins of each kind, by cell and pin name
proc kind_pins {cell_pattern pin_names} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name =~ $cell_pattern" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $pin_names} { lappend found $pin }
    }
  }
  return $found
}

set kinds [list \
  "scan flop SE" [kind_pins SDF* {SE}] \
  "clock gate SE" [kind_pins ICG* {SE}] \
  "SRAM enable" [concat [kind_pins fakeram7_* {ce_in we_in}] [kind_pins fakeregfile_* {wen_in ren_in}]]]

set scan_en [get_ports scan_en]
foreach {kind pins} $kinds {
  if {![llength $pins]} {
    item "pins $kind" 0 "no pin of this kind in the design"
    continue
  }
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -from $scan_en -to $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set worst_pin ""
    set worst_object ""
    set timed {}
    foreach path_end $ends {
      set object [get_property $path_end endpoint]
      set pin [get_full_name $object]
      dict set timed $pin 1
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack]} { error "$check slack at $pin reads '$slack'" }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
        set worst_object $object
      }
    }
    if {$worst eq ""} {
      item "$check $kind" 0 "no timed path from scan_en to any of [llength $pins] pins"
      continue
    }
    item "$check $kind" [expr {$worst >= 0.0 && [dict size $timed] == [llength $pins]}] \
      [format "%d of %d pins timed from scan_en, worst slack %.1f ps at %s" [dict size $timed] [llength $pins] $worst $worst_pin]
    set path_file $reports/[file rootname [file tail $db_path]]_scan_enable_path_$corner.txt
    report_checks -from $scan_en -to $worst_object -path_delay $side -format full -digits 1 -no_line_splits > $path_file
    set file [open $path_file]
    puts $report "worst $check path from scan_en to a $kind pin:\n[read $file]"
    close $file
  }
}
finish
