# Turns one macro on its side without straps on its bars, cuts one supply pin and names a port that
# does not exist.
set macro [lindex [sram_instances] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

set_input_delay 1.0 -clock core_clk [get_ports missing_input_i]
