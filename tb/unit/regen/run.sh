#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Build and run the regen unit benches
# ----------------------------------------------------------------------------

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/regen}
mkdir -p "$build"

python3 "$here/make_vectors.py" "$build"

# NCO
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -j 4 --top-module tb_nco \
  --Mdir "$build/obj_nco" \
  "$root/rtl/nco_coeffs_pkg.sv" "$root/rtl/sincos_poly.sv" "$root/rtl/nco.sv" "$here/tb_nco.sv" \
  > "$build/nco_build.log" 2>&1
"$build/obj_nco/Vtb_nco" +stimulus="$build/nco_stimulus.hex" +expect="$build/nco_expect.hex" \
  $(cat "$build/nco_counts.txt") | tee "$build/nco_run.log"
grep -q "^PASS nco" "$build/nco_run.log"

# Regenerator
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -j 4 --top-module tb_regenerator \
  --Mdir "$build/obj_regen" \
  "$root/rtl/nco_coeffs_pkg.sv" "$root/rtl/rrc_table_pkg.sv" "$root/rtl/regen_cordic_pkg.sv" \
  "$root/rtl/sincos_poly.sv" "$root/rtl/nco.sv" "$root/rtl/regen_cordic.sv" "$root/rtl/regen_product.sv" \
  "$root/rtl/rrc_filter.sv" "$root/rtl/regenerator.sv" "$here/tb_regenerator.sv" \
  > "$build/regen_build.log" 2>&1
"$build/obj_regen/Vtb_regenerator" +cases="$build/regen_cases.hex" +sigs="$build/regen_sigs.hex" \
  +expect="$build/regen_expect.hex" $(cat "$build/regen_counts.txt") "$@" | tee "$build/regen_run.log"
grep -q "^PASS regenerator" "$build/regen_run.log"
