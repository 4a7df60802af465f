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

proc load_timing {} {
  global flow_dir platform
  read_libraries
  read_constraints $flow_dir/../constraints/func.sdc
  source $platform/setRC.tcl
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

proc stage_done {name} {
  global build
  write_db $build/$name.odb
  puts "stage $name written to $build/$name.odb"
}
