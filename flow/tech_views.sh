#!/bin/sh
# Writes a run-time copy of the platform's technology LEF with the smallest enclosed area (hole)
# of met3, met4 and met5. The platform's copy gives it for met1 and met2 only, so the router could
# close a loop of one net round a hole smaller than the kit's rules m3.7, m4.7 and m5.7 allow
# (two m4.7 markers in so-cv1).
set -eu

platform=$FLOW_HOME/platforms/sky130hd
out=${1:-build/pnr/views}
mkdir -p "$out"
source_lef=$platform/lef/sky130_fd_sc_hd.tlef
target=$out/sky130_fd_sc_hd.tlef

# The rules' figures in um2, from the kit's design rules (m3.7, m4.7, m5.7).
awk '
  BEGIN { hole["met3"] = "0.2"; hole["met4"] = "0.2"; hole["met5"] = "0.14" }
  /^LAYER / { layer = $2 }
  /^ *MINENCLOSEDAREA/ && (layer in hole) { present[layer] = 1 }
  { print }
  /^ *AREA / && (layer in hole) && !(layer in present) {
    print "  MINENCLOSEDAREA " hole[layer] " ;"
    added[layer] = 1
  }
  END {
    for (name in hole) {
      if (!(name in added) && !(name in present)) {
        print "tech_views: no AREA line to follow in LAYER " name > "/dev/stderr"
        failed = 1
      }
    }
    exit failed
  }
' "$source_lef" >"$target.tmp"
count=$(grep -c 'MINENCLOSEDAREA' "$target.tmp")
if [ "$count" -ne 5 ]; then
    echo "tech_views: $count MINENCLOSEDAREA lines in $target.tmp, wanted 5 (met1 to met5)" >&2
    exit 1
fi
mv "$target.tmp" "$target"
