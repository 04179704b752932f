#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Estimator unit bench, RTL against the model
# ----------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-${BUILD:-$root/build/unit/est}}"
count="${COUNT:-400}"
mkdir -p "$out"

python3 "$root/tb/unit/est/make_vectors.py" --out "$out/vectors.hex" --count "$count"

verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_estimator --Mdir "$out/obj" -o tb_estimator \
  "$root/rtl/est_pkg.sv" "$root/rtl/est_coeffs_pkg.sv" "$root/rtl/nco_coeffs_pkg.sv" \
  "$root/rtl/rrc_table_pkg.sv" "$root/rtl/regen_cordic_pkg.sv" "$root/rtl/sincos_poly.sv" \
  "$root/rtl/nco.sv" "$root/rtl/regen_cordic.sv" "$root/rtl/regen_product.sv" \
  "$root/rtl/rrc_filter.sv" "$root/rtl/regenerator.sv" "$root/rtl/est_multiplier.sv" \
  "$root/rtl/divider.sv" "$root/rtl/est_horner.sv" "$root/rtl/atan_poly.sv" \
  "$root/rtl/timing_map.sv" "$root/rtl/estimator.sv" "$root/tb/unit/est/tb_estimator.sv" \
  > "$out/build.log" 2>&1

"$out/obj/tb_estimator" +vectors="$out/vectors.hex" | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"
