# REPLICA STRIPES
# Flops of replica r go only into rows of stripe r. Stripes of the three replicas follow each other
# up the core with a gap of whole rows that is at least the triplet spacing, so no two flops of one
# triplet can come closer than that. The legalizer keeps all other cells out of the stripe rows.
set gap_rows [expr {int(ceil($replica_gap / $row_height))}]
set band_rows [expr {$replica_stripe_rows + $gap_rows}]
set period_rows [expr {3 * $band_rows}]
set core_bottom_dbu [[[block] getCoreArea] yMin]
set row_height_dbu [dbu $row_height]

for {set replica 0} {$replica < 3} {incr replica} {
  set region($replica) [odb::dbRegion_create [block] replica$replica]
  $region($replica) setRegionType $replica_region_type
  set group($replica) [odb::dbGroup_create $region($replica) replica$replica]
  set stripe_rows($replica) 0
}

foreach row [[block] getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_bottom_dbu) / $row_height_dbu}]
  set phase [expr {$index % $period_rows}]
  if {$phase % $band_rows >= $replica_stripe_rows} {
    continue
  }
  set replica [expr {$phase / $band_rows}]
  odb::dbBox_create $region($replica) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr stripe_rows($replica)
}

# REPLICA FLOPS
set replica_flops(0) 0
set replica_flops(1) 0
set replica_flops(2) 0
foreach inst [[block] getInsts] {
  set replica [replica_of $inst]
  if {$replica >= 0} {
    $group($replica) addInst $inst
    incr replica_flops($replica)
  }
}

puts "Replica stripes: $replica_stripe_rows of every $period_rows rows per replica, gap [format %.2f [expr {$gap_rows * $row_height}]] um"
for {set replica 0} {$replica < 3} {incr replica} {
  puts "  replica $replica: $replica_flops($replica) flops in $stripe_rows($replica) row pieces"
}
if {$replica_flops(0) != $replica_flops(1) || $replica_flops(1) != $replica_flops(2)} {
  error "replica flop counts differ"
}
