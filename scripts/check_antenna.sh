#!/bin/sh
# Antenna ratios of a GDS with the macros' own wires and gates
set -eu

if [ $# -ne 3 ]; then
  echo "usage: check_antenna.sh GDS TOPCELL FOLDER"
  exit 2
fi
gds=$1
topcell=$2
out=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-8}

if [ ! -f "$gds" ]; then
  echo "check_antenna: FAIL, no layout $gds"
  exit 1
fi
mkdir -p $out
out=$(cd $out && pwd)
rm -f $out/antenna.lyrdb

# Count a diode only on the metal that joins it
# The kit's deck marks a whole net as protected when any layer joins a diode
# to it, so a gate whose lower metal stands alone during etch still passes.
# This run-time copy counts, on each layer, only the diodes that the metal
# up to that layer reaches, and then treats such a gate as safe.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $out/strict.drc
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" $out/strict.drc; then
    echo "check_antenna: FAIL, the kit's antenna deck no longer takes the edit '$pattern'"
    exit 1
  fi
done

echo "check_antenna: $gds ($topcell), $threads threads"
if ! klayout -b -r $out/strict.drc -rd input=$gds -rd topcell=$topcell -rd report=$out/antenna.lyrdb \
  -rd threads=$threads > $out/klayout.log 2>&1; then
  tail -20 $out/klayout.log
  echo "check_antenna: FAIL, klayout stopped (log $out/klayout.log)"
  exit 1
fi
python3 scripts/antenna_report.py $out/antenna.lyrdb
