source [file join [file dirname [info script]] common.tcl]

set stage_start [clock seconds]
set func_sdc [file normalize $flow_dir/../constraints/func.sdc]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set corners {SS TT FF}

# the platform bars every xp cell. Its HB delay cells are let through for hold repair alone, since hold
# repair after the tree then took 4,200 cells against 10,700 buffers, which no longer legalized; left on
# for setup and slew repair, they were chosen as wire buffers and drove 42 fF against a limit of 23.
proc bar_cells {} {
  set_dont_use $::dont_use
}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use [get_lib_cells */HB*]
}

# synthesis copied the slow libraries only; the others are unpacked beside them, one folder a corner
proc corner_libraries {corner} {
  global build platform
  set slow [lsort [glob $build/lib/asap7sc7p5t_*_SS_*.lib]]
  if {$corner eq "SS"} { return $slow }
  file mkdir $build/lib/$corner
  set paths {}
  foreach path $slow {
    set name [string map [list _SS_ _${corner}_] [file tail $path]]
    set plain $build/lib/$corner/$name
    if {![file exists $plain]} {
      set source [glob $platform/lib/NLDM/$name*]
      if {[file extension $source] eq ".gz"} {
        exec zcat $source > $plain.part
        file rename -force $plain.part $plain
      } else {
        file copy -force $source $plain
      }
    }
    lappend paths $plain
  }
  return $paths
}

proc load_corners {names} {
  global macros platform
  define_corners {*}$names
  foreach corner $names {
    foreach path [corner_libraries $corner] { read_liberty -corner $corner $path }
    foreach macro $macros { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
  }
}

# the platform's clock wire is the M4 average; the trunk runs on M5
proc set_wire_models {} {
  set_estimate_rc
}

# layers and derating are set in the routing stages only, since the placer reads them too. The trunk of
# each clock tree is held to M5-M7 and leaf nets route with the signals. With the platform's 0.25 on every
# layer, the mouth of the spine channel under the job table overflowed by some 440 tracks while M5 to M7
# stayed under a third used.
proc set_route_layers {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
}

# the port budgets count from the registers' mean clock arrival once the tree is built
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  set_propagated_clock [all_clocks]
}

proc scene_slack {corner side} {
  return [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc scene_tns {corner side} {
  return [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

# clock arrival at each register and SRAM clock pin, midway between early and late: {clock {corner {pin ps}}}
proc sink_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [clock_sink_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [$path tag] index corner transition clock edge kind
        if {$edge ne "^" || $kind ne "(clock"} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend times [list $clock $corner] $time
      }
      $paths finish
    }
    dict for {key values} $times {
      dict set found {*}$key [get_full_name $pin] [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $found
}

# registers that launch to an output port or capture from an input port, by instance; each search's
# path ends are read before the next search, which frees them
proc port_registers {} {
  set found {}
  foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path_end [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      foreach point {startpoint endpoint} {
        set pin [get_property $path_end $point]
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $found]
}

# insertion, spread and the port registers' distance from the mean arrival, each clock at each corner
proc clock_lines {} {
  set latencies [sink_latencies]
  set registers [port_registers]
  set lines {}
  lappend lines [format "%-10s %-6s %9s %9s %9s %9s %13s %8s" clock corner min_ps max_ps spread_ps mean_ps port_offset_ps beyond]
  foreach clock [lsort [dict keys $latencies]] {
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {max(30.0, 0.05 * $period)}]
    foreach corner $::corners {
      set pins [dict get $latencies $clock $corner]
      set values [dict values $pins]
      set mean [mean_clock_arrival $clock $corner]
      set worst 0.0
      set beyond 0
      dict for {pin time} $pins {
        if {[regsub {/[^/]+$} $pin ""] ni $registers} continue
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $allowed} { incr beyond }
      }
      lappend lines [format "%-10s %-6s %9.1f %9.1f %9.1f %9.1f %13.1f %8d" $clock $corner [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $mean $worst $beyond]
    }
  }
  return $lines
}

proc timing_lines {} {
  set lines {}
  lappend lines [format "%-6s %14s %12s %13s %11s" corner setup_wns_ps setup_tns_ns hold_wns_ps hold_tns_ps]
  foreach corner $::corners {
    lappend lines [format "%-6s %14.1f %12.2f %13.1f %11.1f" $corner [expr {1e12 * [scene_slack $corner max]}] \
      [expr {1e9 * [scene_tns $corner max]}] [expr {1e12 * [scene_slack $corner min]}] [expr {1e12 * [scene_tns $corner min]}]]
  }
  return $lines
}

proc write_stage_report {name sections} {
  global reports stage_start
  set file [open $reports/$name.txt w]
  foreach {title lines} $sections {
    puts $file $title
    foreach line $lines { puts $file "  $line" }
    puts $file ""
  }
  puts $file "run time [expr {[clock seconds] - $stage_start}] s"
  close $file
}

# the platform's extraction rules hold one model, so one SPEF serves every corner; write the database before
# extracting, since extraction drops the router's patches
proc extract_to {spef} {
  global platform corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners { read_spef -corner $corner $spef }
}

# masters without a Liberty cell: taps and fillers
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { lappend names [$master getName] }
    }
  }
  return $names
}

proc floating_supply_pins {block} {
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  return $floating
}

proc slvt_line {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [sta::find_liberty_cell [$master getName]] eq "NULL"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# repair buffers fill the ingress channel beside the descriptor queue, where the default reach of 500
# sites by 100 rows left flops unplaced; a failed legalization leaves its database behind
proc legalize {name} {
  apply_padding
  if {[catch { detailed_placement -max_displacement {3000 600} } message]} {
    write_db $::build/${name}_unplaced.odb
    error "legalization failed, database in ${name}_unplaced.odb: $message"
  }
  if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }
}

# the kit's technology LEF carries no antenna rule, and check_antennas then spent over half an hour on
# the global routes finding nothing, so it runs only where a layer has a rule
proc antenna_line {name} {
  set ruled {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { lappend ruled [$layer getName] }
  }
  if {![llength $ruled]} { return [list 0 "antenna: no layer of the technology LEF has an antenna rule, nothing to check"] }
  set nets [check_antennas -report_file $::reports/${name}_antennas.txt]
  return [list $nets "antenna: $nets nets in violation on [join $ruled {, }] (${name}_antennas.txt)"]
}
