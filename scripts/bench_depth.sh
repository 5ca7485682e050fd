#!/bin/sh
# ======================================================================
# bench_depth.sh   Workload read rate at another queue depth
# ======================================================================
# Usage, from the project's root: scripts/bench_depth.sh [DEPTH]
# The RTL is copied with the default of the top's QUEUE_DEPTH changed, as
# the bench itself never overrides parameters.

set -eu

depth=${1:-4}
out=build/bench_depth
threads=${THREADS:-3}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

rm -rf "$out"
mkdir -p "$out/rtl"
copies=""
for file in $rtl; do
  cp "$file" "$out/rtl/"
  copies="$copies $out/rtl/$(basename "$file")"
done

top=$(grep -l '^module huchen_vrf\b' $copies)
sed -i -E "s/(parameter +int +QUEUE_DEPTH *= *)[0-9]+/\1$depth/" "$top"
if ! grep -Eq "parameter +int +QUEUE_DEPTH *= *$depth\b" "$top"; then
  echo "bench_depth: no QUEUE_DEPTH default found in $top" >&2
  exit 1
fi

# The sign-off tools model the kit cells of the RTL from Liberty, so plain
# simulation models are written here for this build only.
cat > "$out/clock_gate_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (input logic ENA, SE, CLK, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (input logic A1, A2, B1, B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
verilator --binary --timing -Wno-fatal -j "$threads" --timescale 1ns/1ps \
  --top-module huchen_vrf_tb -Mdir "$out/obj" -o bench \
  "$out/clock_gate_cell.sv" tb/fakeram_256x128.sv $copies $bench \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; exit 1; }

"$out/obj/bench" +test=workload +period_ns=1.25 > "$out/workload.log" 2>&1 || true

echo "QUEUE_DEPTH $depth"
if ! grep '^FIGURE read_rate' "$out/workload.log"; then
  echo "bench_depth: the workload run printed no read rate" >&2
  tail -5 "$out/workload.log" >&2
  exit 1
fi
grep -E '^BENCH (PASS|FAIL)' "$out/workload.log" | tail -1
