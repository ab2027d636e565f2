#!/bin/sh
# Sources of catshark_k4, the four-slice derivative (Catshark-MLD specification, section "Derivative
# catshark_k4"): revision 2's patched RTL, bench and model, with the package at SLICES = 4, the two hardened
# modules renamed catshark_k4 and catshark_k4_tile (module, instance types and file names), and the
# derivative's own RTL patches of k4/ applied after that. Revision 2's sources are made by make eco-sources.
# usage: derive_k4.sh REVISION2_SRC OUT
set -eu
src=$1
out=$2
[ -f "$src/rtl/catshark_pkg.sv" ] || { echo "derive_k4: no package in $src/rtl" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out/tests"
cp -r "$src/rtl" "$src/tb" "$src/model" "$out/"
grep -q 'localparam int SLICES = 2;' "$out/rtl/catshark_pkg.sv" || { echo "derive_k4: SLICES = 2 not found" >&2; exit 1; }
sed -i 's/localparam int SLICES = 2;/localparam int SLICES = 4;/' "$out/rtl/catshark_pkg.sv"
mv "$out/rtl/catshark.sv" "$out/rtl/catshark_k4.sv"
mv "$out/rtl/catshark_tile.sv" "$out/rtl/catshark_k4_tile.sv"
# module names as whole words only: catshark_pkg, catshark_tb and catshark_bench_pkg keep theirs
for f in "$out"/rtl/*.sv "$out"/tb/*.sv; do
  perl -pi -e 's/\bcatshark_tile\b/catshark_k4_tile/g; s/\bcatshark\b(?!_)/catshark_k4/g' "$f"
done
grep -q '^module catshark_k4 ' "$out/rtl/catshark_k4.sv" || { echo "derive_k4: top not renamed" >&2; exit 1; }
grep -q '^module catshark_k4_tile ' "$out/rtl/catshark_k4_tile.sv" || { echo "derive_k4: tile not renamed" >&2; exit 1; }
[ "$(grep -c '^  catshark_k4_tile u_tile_' "$out/rtl/catshark_k4.sv")" = 16 ] || { echo "derive_k4: not 16 tiles" >&2; exit 1; }
for patch in ${K4_PATCHES-$(ls k4/*.patch 2>/dev/null)}; do
  patch -p1 --no-backup-if-mismatch -d "$out" < "$patch"
done
