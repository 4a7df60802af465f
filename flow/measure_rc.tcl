# usage: RC_DB=routed.odb RC_SPEF=routed.spef RC_OUT=flow/layer_rc.tcl openroad -threads 2 -exit flow/measure_rc.tcl
foreach name {RC_DB RC_SPEF RC_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} { error "measure_rc: $name is not set" }
}
foreach name {RC_DB RC_SPEF} {
  if {![file isfile $::env($name)]} { error "measure_rc: $name $::env($name) is not a file" }
}
set flow_dir [file normalize [file dirname [info script]]]
set platform_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

read_db $::env(RC_DB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# routing layers and the cut above each
set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
    lappend layers [$layer getName]
    lappend cuts V[$layer getRoutingLevel]
  }
}
set cuts [lrange $cuts 0 end-1]

proc is_clock {net} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

# routed length per layer and via count per cut, one line per net
lassign [file tempfile table_path measure_rc.table] table
puts $table "net clock [join $layers { }] [join $cuts { }]"
set decoder [odb::dbWireDecoder]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach name [concat $layers $cuts] { set amount($name) 0 }
  set layer ""
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $previous] && [info exists amount($layer)]} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set amount($layer) [expr {$amount($layer) + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set cut V[[$via getBottomLayer] getRoutingLevel]
        if {[info exists amount($cut)]} { incr amount($cut) }
        set layer [[$decoder getLayer] getName]
      }
  }
  set row [list [$net getName] [is_clock $net]]
  foreach name $layers { lappend row [format %.3f [expr {$amount($name) / $microns}]] }
  foreach name $cuts { lappend row $amount($name) }
  puts $table [join $row " "]
  incr nets
}
close $table
puts "measure_rc: [llength [$block getNets]] nets in $::env(RC_DB), $nets routed signal and clock nets measured"
if {$nets == 0} {
  file delete $table_path
  error "measure_rc: no routed signal net in $::env(RC_DB)"
}

# fit and write in python, since the SPEF is large
set status [catch {
  exec python3 $flow_dir/measure_rc.py $table_path $::env(RC_SPEF) $platform_rc $::env(RC_OUT) >@ stdout 2>@ stderr
} message]
file delete $table_path
if {$status} { error "measure_rc: fit failed: $message" }
