#!/usr/bin/env bash
# Gate-level netlist as Verilog: a .v is used as it is, a .odb is written out.
#   scripts/netlist_verilog.sh NETLIST OUTPUT_DIR NAME    (prints the Verilog path)
set -euo pipefail

netlist=$1
out=$2
name=$3

if [[ ! -f $netlist ]]; then
  echo "netlist_verilog: no netlist $netlist" >&2
  exit 1
fi
if [[ $netlist != *.odb ]]; then
  echo "$netlist"
  exit 0
fi

command -v openroad > /dev/null || { echo "netlist_verilog: openroad is not installed" >&2; exit 1; }
mkdir -p "$out"
printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/$name.v" > "$out/$name.tcl"
if ! openroad -no_init -exit -threads 1 "$out/$name.tcl" > "$out/$name.write.log" 2>&1 || [[ ! -s $out/$name.v ]]; then
  echo "netlist_verilog: openroad could not write $netlist (see $out/$name.write.log)" >&2
  exit 1
fi
echo "$out/$name.v"
