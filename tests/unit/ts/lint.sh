#!/bin/bash
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
. "$here/kit_files.sh"
cd "$root"

# kit warnings are left out, and the pad supply pins are joined by the floorplan, not in the netlist
verilator --lint-only -Wall +1364-2005ext+v -Wno-SPECIFYIGN -Wno-EOFNEWLINE -Wno-PINMISSING --timescale 1ns/1ps \
    --top-module "${1:-toulon_chip}" "rtl/${1:-toulon_chip}.v" -y rtl $KIT_FILES 2>&1 |
    awk '/^%/ { keep = ($0 !~ /\/opt\/pdk|ihp-sg13g2/) } keep'
