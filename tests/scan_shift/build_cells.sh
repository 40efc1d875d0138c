#!/bin/bash
# Usage: tests/scan_shift/build_cells.sh OUT.v
set -euo pipefail

out=${1:?usage: tests/scan_shift/build_cells.sh OUT.v}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
mkdir -p "$(dirname "$out")"

# The kit ships RVT models only. Its flops and latches are UDP tables, which
# Verilator cannot read, so only the logic cells are taken from it, with the
# primitives left out, and the flops come from our own models.
families=()
for family in AO OA INVBUF SIMPLE; do
  matches=("$kit"/asap7sc7p5t_${family}_RVT_TT_*.v)
  if [ ${#matches[@]} -ne 1 ] || [ ! -f "${matches[0]}" ]; then
    echo "build_cells: expected one $family model under $kit" >&2
    exit 1
  fi
  families+=("${matches[0]}")
done
for file in "$kit/empty.v" "$here/sequential_cells.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v"; do
  [ -f "$file" ] || { echo "build_cells: missing $file" >&2; exit 1; }
done

# ALL VT FLAVOURS
{
  for vt in R L SL; do
    rename="s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
    for file in "${families[@]}"; do
      sed -e '/^primitive/,/^endprimitive/d' -e "$rename" "$file"
    done
    sed -e "$rename" "$kit/empty.v"
    if [ "$vt" = R ]; then
      cat "$here/sequential_cells.v"
    else
      sed -e '/^module ldq_sim_flop/,/^endmodule/d' -e "$rename" "$here/sequential_cells.v"
    fi
    # Every clock gate size behaves as the project's ICGx1 model
    for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
      sed -e "s/ICGx1_ASAP7_75t_R\b/ICG${size}_ASAP7_75t_$vt/g" "$root/tb/models/ICGx1_ASAP7_75t_R.v"
    done
  done
} > "$out.$$"
mv "$out.$$" "$out"
echo "build_cells: $(grep -c '^module' "$out") cell models in $out"
