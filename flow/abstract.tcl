source [file join [file dirname [info script]] common.tcl]

read_views
read_db $results_dir/final.odb

# KEEP-OUT
# The routing obstructions over the keep-out only hold back the block's own router. They are left
# out of the abstract, because the top places the monitor there and routes it on met1 to met4.
set keepout_x [expr {[[[block] getDieArea] xMax] - [dbu $keepout_size]}]
set keepout_y [expr {[[[block] getDieArea] yMax] - [dbu $keepout_size]}]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $keepout_x && [$box yMin] >= $keepout_y && [[$box getTechLayer] getName] in $keepout_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT
write_abstract_lef $results_dir/handoff/$design.lef
