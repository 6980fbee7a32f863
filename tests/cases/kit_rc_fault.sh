#!/usr/bin/env bash
# Writes a wrong kit update into OUT_DIR: m8 raises M1 to M8, m3 raises M3 by 11% instead of 10%.
set -euo pipefail
fault=$1
kit=$2
out=$3
mkdir -p "$out"

case $fault in
  m8)
    python3 eco/kit_rc.py --layers 1-8 "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$out"
    ;;
  m3)
    python3 eco/kit_rc.py "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$out"
    awk '$3 == "M3" { $NF = sprintf("%.6E", $NF * 1.11 / 1.10) } { print }' "$out/setRC.tcl" > "$out/setRC.tcl.new"
    mv "$out/setRC.tcl.new" "$out/setRC.tcl"
    ;;
  *)
    echo "unknown fault $fault" >&2
    exit 2
    ;;
esac
