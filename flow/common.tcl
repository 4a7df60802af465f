set_thread_count $::env(FLOW_THREADS)

set top voxelizer
set build $::env(FLOW_BUILD)
set reports $build/reports
set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32}
file mkdir $reports

proc read_libraries {} {
  global build platform macros
  foreach path [lsort [glob $build/lib/asap7sc7p5t_*.lib]] { read_liberty $path }
  foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
}

# every name in the constraints must match something, so the query commands fail on an empty result
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "constraint matches nothing: QUERY $args" }
      return $found
    }]
  }
  set failed [catch { read_sdc $path } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error $message }
}

# wire estimates from the extraction of a routed pass (flow/layer_rc.tcl, runs/rc-measure.txt). Per layer
# the platform's values were already close; what the estimate missed is detour and vias. On a sample of
# 4,172 routed nets, extraction gave 1.079 times the placement estimate's wire capacitance on nets above
# 5 fF, and 0.0338 kohm per um of half perimeter on nets above 50 um, vias included
proc set_estimate_rc {} {
  global flow_dir
  source $flow_dir/layer_rc.tcl
  set_wire_rc -signal -resistance 0.0338 -capacitance [expr {1.079 * 0.173609}]
  set_wire_rc -clock -layer M5
}

proc load_timing {} {
  global flow_dir
  read_libraries
  read_constraints $flow_dir/../constraints/func.sdc
  set_estimate_rc
}

# one site beside scan flops, clock gates and cells of four or more inputs
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set name [$master getName]
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
      }
      if {[string match SDF* $name] || [string match ICG* $name] || $inputs >= 4} { lappend masters $name }
    }
  }
  return $masters
}

proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# padding raises the lanes' density, so their stripes are sized for a lower one than the core's average
set place_density 0.6
set lane_share 0.8

# The sinks of a clock, read from its nets' loads: from the clock's source port, through the tree's buffers,
# inverters, delay cells and clock gates (input A or CLK), every other load whose Liberty pin is a clock, at
# a register or a macro. all_registers -clock_pins gives only the clock pins that launch data, so it leaves
# out a stack bank's write clock (wclk), which only captures. Returns {{pin parity} ...} of the sinks, parity
# 1 behind an odd number of inverters, and the list of the other loads of the clock's nets.
proc clock_sinks {clock_name} {
  set sources [get_property [get_clocks $clock_name] sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    error "clock $clock_name has no single source port"
  }
  set net [[[lindex $sources 0] term] net]
  if {$net eq "NULL"} { error "the source port of $clock_name has no net" }
  set nets [list [list $net 0]]
  set seen {}
  set sinks {}
  set others {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_property [$pin instance] ref_name]
      if {[regexp {^(BUF|INV|HB|ICG)} $cell] && [get_property $pin lib_pin_name] in {A CLK}} {
        set next [expr {[string match INV* $cell] ? 1 - $parity : $parity}]
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {[$output net] ne "NULL"} { lappend nets [list [$output net] $next] }
        }
      } elseif {[$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock]} {
        lappend sinks [list $pin $parity]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $sinks $others]
}

# the sink pins of the clocks named, or of every clock that has a source port
proc clock_sink_pins {{clock_names {}}} {
  if {![llength $clock_names]} {
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]]} { lappend clock_names [get_property $clock name] }
    }
  }
  set pins {}
  foreach name $clock_names {
    foreach entry [lindex [clock_sinks $name] 0] { lappend pins [lindex $entry 0] }
  }
  return $pins
}

proc stage_done {name} {
  global build
  write_db $build/$name.odb
  puts "stage $name written to $build/$name.odb"
}
