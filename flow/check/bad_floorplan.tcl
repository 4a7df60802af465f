read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(BAD_KIND)
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die [$block getDieArea]

switch $fault {
  rotated {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
      }
    }
  }
  die_aspect {
    # one row more on the north edge keeps the die on the grid and inside the area goal
    $block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {[$die yMax] + $row_height}]]
  }
  die_grid {
    # the west edge half a site in, so that the reserved tracks still cross the die
    $block setDieArea [odb::new_Rect [expr {$site_width / 2}] 0 [$die xMax] [$die yMax]]
  }
  die_area {
    # six rows and 48 sites more keep the aspect and leave the area goal
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 48 * $site_width}] [expr {[$die yMax] + 6 * $row_height}]]
  }
  core {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $site_width / 2}] [$core yMin] \
      [expr {[$core xMax] + $site_width / 2}] [$core yMax]]
  }
  clock_layers {
    $block setMinLayerForClock [[$tech findLayer M4] getRoutingLevel]
  }
  chain {
    # an SI pin halfway along chain 3, after a buffer if repair put one there
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { lappend flops $inst }
      }
    }
    if {![llength $flops]} {
      set net [[$block findBTerm "scan_in\[3\]"] getNet]
      for {set count 0} {$count < 100} {incr count} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] }
        }
        set net [[$flop findITerm QN] getNet]
      }
      set flops [list $flop]
    }
    set flop [lindex $flops [expr {[llength $flops] / 2}]]
    puts "SI of [$flop getName] disconnected from [[[$flop findITerm SI] getNet] getName]"
    [$flop findITerm SI] disconnect
  }
  utilization {
    # unplaced copies of the largest logic cell, two points of the core in all
    set largest NULL
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {$largest eq "NULL" || $area > $largest_area} {
          set largest $master
          set largest_area $area
        }
      }
    }
    set core [$block getCoreArea]
    set count [expr {int(ceil(0.02 * [$core dx] * [$core dy] / $largest_area))}]
    for {set index 0} {$index < $count} {incr index} { odb::dbInst_create $block $largest spare_$index }
    puts "$count [$largest getName] cells added"
  }
  default {
    error "no fault named $fault"
  }
}

write_db $::env(BAD_DB)
