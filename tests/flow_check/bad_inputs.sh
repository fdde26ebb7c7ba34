#!/bin/bash
# Each broken copy of the placed design must fail the floorplan check on the
# rule that it breaks, with a fault that the placed design itself does not show.
set -u
placed=$1
work=$2
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
passed=0
failed=0

check() {
    CHECK_DEF=$2 $openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$1.log" 2>&1
}

expect() {
    local name=$1 wanted=$2
    check "$name" "$work/$name.def"
    local status=$?
    local line
    line=$(grep -m1 "^FAIL  $wanted:" "$work/$name.log")
    if [ $status -ne 0 ] && [ -n "$line" ] && ! grep -qxF "$line" "$work/placed.log"; then
        echo "ok    $name: $line"
        passed=$((passed + 1))
    else
        echo "wrong $name: no new failure of $wanted (exit $status)"
        failed=$((failed + 1))
    fi
}

check placed "$placed"
grep '^FAIL' "$work/placed.log" | sed 's/^/      placed design: /'

# the west strip turned back to R0
sed -E '/u_es_in[./]u_macro RM_/ s/\) W ;/) N ;/' "$placed" > "$work/orientation.def"
expect orientation "pin_side u_es_in"

# a flop pushed against the east strip
read -r x y < <(awk '/u_out_buf[.\/]u_macro RM_/ { for (i = 1; i <= NF; i++) if ($i == "(") { print $(i + 1), $(i + 2); exit } }' "$placed")
awk -v x=$((x - 4000)) -v y=$((y + 100000)) '
    !moved && /^ *- .* sg13g2_sdfrbpq_1 .*PLACED/ { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " x " " y " )"); moved = 1 }
    { print }' "$placed" > "$work/keepout.def"
expect keepout keepouts

# one scan input pin dropped from its net, which cuts a chain
sed -E '0,/\( [^ ]+ SCD \)/ s/\( [^ ]+ SCD \)//' "$placed" > "$work/chain.def"
expect chain chains

# the group-1 gate renamed into group 2, so that group 2 takes both groups' flops
sed -E 's/u_core\.u_clock_reset\.u_gate_grp1\.u_cell/u_core.u_clock_reset.u_gate_grp2.u_cell_moved/g' "$placed" > "$work/groups.def"
expect groups scan_groups

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
