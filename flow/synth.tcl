yosys -import
package require json

set top voxelizer
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $build/reports
file mkdir $build/lib $reports

# slow-corner libraries, LVT first
set cell_libs {}
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    set name [file rootname [file tail [string map {.gz ""} $path]]]
    set plain $build/lib/$name.lib
    if {[file extension $path] eq ".gz"} {
      exec zcat $path > $plain
    } else {
      file copy -force $path $plain
    }
    lappend cell_libs $plain
  }
}
set macros {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32}

# DFFHQx4 has no scan twin, and the x1p/xp cells are barred by the platform
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }

set sdc [open $flow_dir/../constraints/func.sdc]
regexp {set core_period (\d+)} [read $sdc] -> core_period
close $sdc

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# read the rtl
foreach lib $cell_libs { read_liberty -lib $lib }
foreach macro $macros { read_liberty -lib $platform/lib/NLDM/$macro.lib }

set file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $file]]
close $file
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions --blackboxed-module clock_gate]
foreach macro $macros { lappend slang_args --blackboxed-module $macro }
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init

# cell-level clock gate in place of the behavioral latch
read_verilog -overwrite -sv $flow_dir/clock_gate.sv
hierarchy -check -top $top
yosys proc
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

# registers behind a wire that the RTL marks keep, such as copies made to split a fanout, are not merged
setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+$dff,$adff[Q]} {t:$dff} {t:$adff} %u %i

# the reset synchronizers keep both flops
set synchronizers [tee -q -s result.string select -list-mod sync_reset*]
if {![llength $synchronizers]} { error "no sync_reset module in the design" }
foreach module $synchronizers {
  select -assert-count 2 $module/t:*dff*
  setattr -set keep 1 $module/t:*dff*
}

# the top-level units are mapped apart, so that their cells keep the instance path; the lanes are not,
# since with the lanes mapped on their own the traversal unit came out at 93,000 cells against 66,000 flat
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp "\\\$$top\\.\[^.\]+\$" $module]} { setattr -mod -set keep_hierarchy 1 $module }
}

# adders from the lcu map for speed
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
abc -script $flow_dir/abc.script -D $core_period {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge
yosys rename -enumerate -pattern _%_
tee -q -o $reports/synth_units.json stat -json {*}$liberty_args
write_rtlil $build/synth_units.il

# unit table: cells and area of each top-level instance, glue in the top
set file [open $reports/synth_units.json]
set stats [json::json2dict [read $file]]
close $file
set units {}
dict for {module numbers} [dict get $stats modules] {
  if {![regexp "\\\$$top\\.((\[^.\]+).*)\$" $module -> path unit]} continue
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 area 0.0} }
  dict with units $unit {
    incr cells [dict get $numbers num_cells]
    if {$path eq $unit && [dict exists $numbers area]} { set area [dict get $numbers area] }
  }
}
set design_stats [dict get $stats design]
set glue_cells [dict get $design_stats num_cells]
set glue_area [dict get $design_stats area]
set table [open $reports/synth_units.txt w]
puts $table [format "%-28s %9s %11s" unit cells area_um2]
dict for {unit numbers} $units {
  puts $table [format "%-28s %9d %11.1f" $unit [dict get $numbers cells] [dict get $numbers area]]
  set glue_cells [expr {$glue_cells - [dict get $numbers cells]}]
  set glue_area [expr {$glue_area - [dict get $numbers area]}]
}
puts $table [format "%-28s %9d %11.1f" "top-level glue" $glue_cells $glue_area]
puts $table [format "%-28s %9d %11.1f" total [dict get $design_stats num_cells] [dict get $design_stats area]]
puts $table "counts before flattening and tie cells; macro area left out"
close $table

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth_yosys.v
