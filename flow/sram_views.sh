#!/bin/sh
set -eu

macro=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=${1:-build/pnr/views}
mkdir -p "$out"

# LEF
# The kit's LEF has no antenna figures, so nets into the macro could break the antenna rule
# unseen. Each input pin gets a gate area, which lets the router's antenna repair see them.
sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$kit/lef/$macro.lef" >"$out/$macro.lef.tmp"
inputs=$(grep -c 'DIRECTION INPUT ;' "$kit/lef/$macro.lef")
added=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/$macro.lef.tmp")
if [ "$inputs" -eq 0 ] || [ "$added" -ne "$inputs" ]; then
    echo "sram_views: $added antenna areas for $inputs input pins in $macro.lef" >&2
    exit 1
fi
mv "$out/$macro.lef.tmp" "$out/$macro.lef"

# LIBERTY
# The typical view limits the address and mask pins to 0.04 ns, the last point of its tables. At the
# slow corner only a 16x inverter at each pin reaches that, and repair stops on it. The copy holds
# those pins to 0.15 ns instead, which a 4x buffer placed beside the pin meets there.
lib=${macro}_TT_1p8V_25C.lib
sed 's/^\( *max_transition *: *\)0\.04 *;/\10.15 ;/' "$kit/lib/$lib" >"$out/$lib.tmp"
limits=$(grep -c 'max_transition *: *0\.04 *;' "$kit/lib/$lib")
changed=$(grep -c 'max_transition *: *0\.15 ;' "$out/$lib.tmp")
if [ "$limits" -eq 0 ] || [ "$changed" -ne "$limits" ]; then
    echo "sram_views: $changed of $limits pin limits changed in $lib" >&2
    exit 1
fi
mv "$out/$lib.tmp" "$out/$lib"
