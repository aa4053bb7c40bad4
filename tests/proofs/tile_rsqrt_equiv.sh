#!/bin/sh
# ============================================================================
# tile_rsqrt_equiv.sh : equivalence of two reciprocal square root units
# ============================================================================

# Usage: tile_rsqrt_equiv.sh PACKAGE GOLD GATE FOLDER
# Proves that GATE's minv_tile_rsqrt gives the outputs of GOLD's in every
# cycle, from any state that the two share, for every input sequence.
# Registers are matched by name and the step is proved by induction, so no
# bound on the run length applies. Exits 1 unless every point is proved.

set -e
package=$1
gold=$2
gate=$3
folder=$4
mkdir -p "$folder"

cat > "$folder/equiv.ys" <<SCRIPT
read_slang --top minv_tile_rsqrt --ignore-assertions $package $gold
proc
opt_clean
rename minv_tile_rsqrt gold
design -stash gold

read_slang --top minv_tile_rsqrt --ignore-assertions $package $gate
proc
opt_clean
rename minv_tile_rsqrt gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT

if yosys -q -l "$folder/equiv.log" -s "$folder/equiv.ys" > /dev/null 2>&1; then
  grep -E 'Of those cells' "$folder/equiv.log" | tail -n 1 | sed 's/^ *//'
  echo "PROOF PASS: minv_tile_rsqrt of $gate equals that of $gold"
else
  grep -E 'Found [0-9]+ unproven|Unproven \$equiv|ERROR' "$folder/equiv.log" | head -n 5
  echo "PROOF FAIL: minv_tile_rsqrt of $gate not proved equal to that of $gold"
  exit 1
fi
