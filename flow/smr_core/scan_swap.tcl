# smr_core scan flip-flop swap

# Chains are stitched by location after the first global placement. Until
# then SCD and SCE are tied low, a few flip-flops to each tie cell so that no
# tie drives more pins than the library's fanout limit, or left open where
# the part sets no flip-flops a tie, since the stitching connects both.

set db [ord::get_db]
array set scan_master_of $scan(masters)
set tie_master [$db findMaster $scan(tie_cell)]
set swapped 0
set ties 0
set tie_net NULL
set tie_load 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists scan_master_of($name)]} {
    continue
  }

  # rebuild the instance on the scan master, since the masters differ in pins
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master_of($name)] $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped

  if {$scan(flops_per_tie) == 0} {
    continue
  }

  # start a new tie cell when the last one is full
  if {$tie_net eq "NULL" || $tie_load >= $scan(flops_per_tie)} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set tie_net [odb::dbNet_create $block scan_tie_net_$ties]
    [$tie findITerm $scan(tie_pin)] connect $tie_net
    incr ties
    set tie_load 0
  }
  [$inst findITerm SCD] connect $tie_net
  [$inst findITerm SCE] connect $tie_net
  incr tie_load
}

# a remaining plain flip-flop would break a chain
foreach inst [$block getInsts] {
  if {[info exists scan_master_of([[$inst getMaster] getName])]} {
    puts "scan: ERROR [$inst getName] is still [[$inst getMaster] getName]"
    exit 1
  }
}
if {$scan(flops_per_tie) == 0} {
  puts "scan: $swapped flip-flops swapped to scan masters, SCD and SCE open until the stitching"
} else {
  puts "scan: $swapped flip-flops swapped to scan masters, SCD and SCE tied low by $ties tie cells"
}
