#!/bin/bash
# Kernel count trial synthesis
#
# Synthesizes htr_slice with each HOP_KERNELS value given on the command line
# (default 4 6 8 12) and prints the logic cells, buffers and ties aside.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/trial_kernels
values=${*:-4 6 8 12}

for kernels in $values; do
  work=$out/k$kernels
  mkdir -p "$work/rtl"

  # Copy the sources with the kernel count changed in the package
  cp "$root"/rtl/*.sv "$work/rtl/"
  sed -i "s/parameter int HOP_KERNELS = [0-9]*;/parameter int HOP_KERNELS = $kernels;/" "$work/rtl/htr_pkg.sv"
  grep -q "HOP_KERNELS = $kernels;" "$work/rtl/htr_pkg.sv"

  echo "trial_kernels: synthesizing with $kernels kernels"
  files="$work/rtl/htr_pkg.sv $(ls "$work"/rtl/*.sv | grep -v htr_pkg.sv | tr '\n' ' ')"
  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/htr_slice/config.mk" \
    WORK_HOME="$work/flow" VERILOG_FILES="$files" NUM_CORES=1 synth > "$work/synth.log" 2>&1

  stat=$work/flow/reports/ihp-sg13g2/htr_slice/base/synth_stat.txt
  awk -v k="$kernels" '
    /^=== design hierarchy ===/ { top = 1 }
    top && / cells$/ && total == "" { total = $1 }
    top && /sg13g2_(buf|tiehi|tielo)/ { aside += $1 }
    top && /sg13g2_.*df/ { flops += $1 }
    END {
      if (total == "") { print "trial_kernels: no cell count for " k; exit 1 }
      printf "trial_kernels: HOP_KERNELS %d logic_cells %d all_cells %d flops %d\n", k, total - aside, total, flops
    }' "$stat" | tee -a "$out/summary.txt"
done
