source [file join [file dirname [info script]] common.tcl]

read_db $build/detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global route as the congestion estimate, with the platform's derating
set_global_routing_layer_adjustment M2-M7 0.25
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/congestion.rpt -verbose]

set summary [open $reports/congestion.txt w]
set found 0
foreach line [split $route_log \n] {
  if {[regexp {^(M\d|Total)\s} $line]} { puts $summary $line; incr found }
}
if {!$found} { error "no congestion table in the global router's report" }
set gcells 0
set overflow 0
set file [open $reports/congestion.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {overflow:(\d+)} $line -> value]} {
    incr gcells
    incr overflow $value
  }
}
close $file
puts $summary "congested gcells $gcells, overflow $overflow tracks"
close $summary

# shapes for the pictures: outlines, macros with halos, stripes, cells by group
proc microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}
set data [open $build/shapes.txt w]
puts $data "die [microns [$block getDieArea]]"
puts $data "core [microns [$block getCoreArea]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { puts $data "region [microns $box]" }
}
set groups {}
foreach group [$block getGroups] {
  set kind [expr {[string match map_* [$group getName]] ? "map" : [regsub {_} [$group getName] ""]}]
  foreach inst [$group getInsts] { dict set groups $inst $kind }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $data "macro [microns $box]"
    set halo [$inst getHalo]
    puts $data [format "halo %.3f %.3f %.3f %.3f" [expr {([$box xMin] - [$halo xMin]) / double($dbu)}] [expr {([$box yMin] - [$halo yMin]) / double($dbu)}] \
      [expr {([$box xMax] + [$halo xMax]) / double($dbu)}] [expr {([$box yMax] + [$halo yMax]) / double($dbu)}]]
  } elseif {[dict exists $groups $inst]} {
    puts $data "[dict get $groups $inst] [microns $box]"
  } elseif {[string match TAPCELL* [$master getName]]} {
    puts $data "tap [microns $box]"
  } elseif {[string match u_map.* $name]} {
    puts $data "map [microns $box]"
  } elseif {[regexp {^u_traversal\.u_lanes\.g_lane\\?\[(\d)\\?\]\.} $name -> lane]} {
    puts $data "lane$lane [microns $box]"
  } elseif {[string match u_traversal.* $name]} {
    puts $data "spine [microns $box]"
  } elseif {[string match u_job_setup.* $name]} {
    puts $data "setup [microns $box]"
  } elseif {[regexp {^(u_leaf_queue|u_egress)\.} $name]} {
    puts $data "output [microns $box]"
  } elseif {[regexp {^(u_ingress|u_desc_queue|u_config|u_slot_ring)\.} $name]} {
    puts $data "ingress [microns $box]"
  } elseif {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|fanout|hold|input|output)\d+$} $name]} {
    puts $data "buffer [microns $box]"
  } else {
    puts $data "cell [microns $box]"
  }
}
close $data

exec klayout -b -r $flow_dir/draw.py -rd input_file=$build/shapes.txt -rd congestion_file=$reports/congestion.rpt \
  -rd placement_image=$reports/placement.png -rd congestion_image=$reports/congestion.png 2>@1

