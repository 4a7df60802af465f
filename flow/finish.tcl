source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/route_checks.tcl

read_db $build/eco_hold.odb
set block [ord::get_db_block]
load_corners $corners
set_wire_models

# fillers only: decap cells placed after routing can break spacing to the wires. The placer fills each
# gap by the implant of its neighbours, so both flavours are offered (with L alone: DPL-0050, no fillers for SLVTN)
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
if {[catch { check_placement -verbose } message]} { error "illegal placement: $message" }
set floating [floating_supply_pins $block]
if {$floating} { error "$floating supply pins unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [physical_only_masters] $build/final.v

# GDS from the DEF and the kit's cell layouts; the lyt's LEF paths count from the DEF's folder, and the
# fake SRAMs have no layout, so their cells stay empty
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros { lappend lefs $platform/lef/$macro.lef }
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
file delete $build/final.gds
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$top -rd in_def=$build/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/finish_gds.log 2>@1
if {![file exists $build/final.gds]} { error "no GDS written; see logs/finish_gds.log" }

# final checks on the wires
lassign [trunk_layer_misses $block wires {clk_core clk_fabric}] trunk_nets leaf_nets trunk_misses
set grid_misses [grid_layer_misses $block wires]
lassign [reserved_track_misses $block] reserved_shapes reserved_misses
set misses [concat $trunk_misses $grid_misses $reserved_misses]
set file [open $reports/finish_layers.txt w]
foreach miss $misses { puts $file $miss }
close $file
lassign [antenna_line finish] antenna_nets antenna

extract_to $build/final.spef
read_built_constraints
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
write_stage_report finish [list \
  "layout" [list \
    "filler cells: $fillers" \
    $antenna \
    "trunk wires below M5 away from the net's pins: [llength $trunk_misses]" \
    "signal wires on M8 or M9: [llength $grid_misses]" \
    "wire shapes on a reserved track: [llength $reserved_misses] of $reserved_shapes on M6 and M7" \
    "router violations: not checked again after the fillers, see eco_route.txt for the last count"] \
  "timing with extracted parasitics" [timing_lines] \
  "clock arrival (ps)" [clock_lines]]

# layer misses and antenna nets do not stop the stage: the GDS and views are still written, so that the
# sign-off run sees the layout as it is, and the project's rule check (make check-rules) fails on them
if {[llength $misses] || $antenna_nets} {
  puts "finish: [llength $misses] layer rule misses (finish_layers.txt) and $antenna_nets antenna nets, left to the rule check"
}
