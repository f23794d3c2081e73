# Chip routing

source [file dirname [info script]]/settings.tcl
set build $::env(CHIP_BUILD)
set_thread_count $kit(threads)
set started [clock seconds]
read_db $build/3_place.odb
set block [ord::get_db_block]

# The block's abstract leaves some tracks open just inside its edge, where
# its GDS carries fill. Block every signal layer over the block but for a
# strip along its edge, which holds its pins, so that no top wire runs
# inside it.
set core_box [[$block findInst u_core] getBBox]
set strip [ord::microns_to_dbu $route(block_edge_um)]
foreach layer $keepout(layers) {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$core_box xMin] + $strip}] [expr {[$core_box yMin] + $strip}] \
    [expr {[$core_box xMax] - $strip}] [expr {[$core_box yMax] - $strip}]
}

# Block the keep-out square too, edge strip included, because a pad net
# from below it ran along the block's west edge inside the square. These
# obstructions are taken off again before the layout is written, so that
# the routed top of release 1.0, made without them, keeps its DEF.
set side [ord::microns_to_dbu $keepout(side_um)]
set keepout_obstructions {}
foreach layer $keepout(layers) {
  lappend keepout_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$core_box xMin] [$core_box yMin] [expr {[$core_box xMin] + $side}] [expr {[$core_box yMin] + $side}]]
}

# route the pad nets between the ring and the block
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -guide_file $build/4_route.guide -congestion_report_file $build/4_route_congestion.rpt -verbose
puts "route: global route done after [expr {[clock seconds] - $started}] s"

detailed_route -output_drc $build/4_route_drc.rpt -output_maze $build/4_route_maze.log -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed route done after [expr {[clock seconds] - $started}] s, $violations violations"

# Repair antennas with the diodes of the kit, and route again after each round.
for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
  set antenna_nets [check_antennas -report_file $build/4_route_antenna_$round.rpt]
  puts "route: antenna round $round, $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  repair_antennas $placement(diode) -iterations 1
  global_connect
  detailed_placement
  detailed_route -output_drc $build/4_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: rerouted, $violations violations"
}
set antenna_nets [check_antennas -report_file $build/4_route_antenna.rpt]
puts "route: $antenna_nets nets over the antenna ratio"

# No top signal wire may enter the keep-out square or run above the top
# signal layer. The ports stand on the bond pads, whose pins reach
# TopMetal2, so only wires are counted here.
set x0 [$core_box xMin]
set y0 [$core_box yMin]
set x1 [expr {$x0 + $side}]
set y1 [expr {$y0 + $side}]
set top_level [[[ord::get_db_tech] findLayer [lindex [split $route(signal_layers) -] 1]] getRoutingLevel]
set inside 0
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  set in_square 0
  set too_high 0
  while {[$shapes next $shape]} {
    set on_keepout_layer [expr {[$shape isVia] || [[$shape getTechLayer] getName] in $keepout(layers)}]
    if {$on_keepout_layer && [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      set in_square 1
    }
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      set too_high 1
    }
  }
  if {$in_square} {
    puts "route: ERROR [$net getName] has a wire in the keep-out square"
    incr inside
  }
  if {$too_high} {
    puts "route: ERROR [$net getName] has a wire above [lindex [split $route(signal_layers) -] 1]"
    incr above
  }
}
puts "route: $inside signal nets in the keep-out square, $above above [lindex [split $route(signal_layers) -] 1]"

# fail on any net left open
set opens [check_wiring]
puts "route: $opens wiring faults"

# take the keep-out square's obstructions off again
foreach obstruction $keepout_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# keep a failed route for a look, under its own name
if {$violations > 0 || $antenna_nets > 0 || $inside > 0 || $above > 0 || $opens > 0} {
  write_db $build/4_route_failed.odb
  write_def $build/4_route_failed.def
  puts "route: ERROR $violations violations, $antenna_nets antenna nets, $inside nets in the keep-out, $above nets too high, $opens wiring faults"
  exit 1
}
write_db $build/4_route.odb
write_def $build/4_route.def
puts "route: written $build/4_route.odb after [expr {[clock seconds] - $started}] s"
