#!/bin/bash
# Flow gate self-test

set -u
gate=${FLOW_GATE:-scripts/flow_gate.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
modes="xgs gpon shift capture"
corners="slow fast"

# Write the flow's scenes and a pending list with one sign-off row and two of the gate's
printf 'set timing_modes {%s}\nset timing_corners {%s}\n' "$modes" "$corners" > "$work/settings.tcl"
cat > "$work/pending.base" <<'EOF'
# Sign-off rows and the flow's own
chapala_tm:goals:core_area_um2  sign-off row, which the gate leaves alone
flow:route:setup:xgs_slow  -0.046 ns  route stage, nominal extraction, kit Liberty
flow:eco:setup:xgs_slow  -0.366 ns  ECO, maximum RC, kit Liberty
EOF

# figure(key, default, overrides...): the override for key, else the default
figure() {
    local key=$1 value=$2 override
    shift 2
    for override in "$@"; do
        [ "${override%%=*}" = "$key" ] && value=${override#*=}
    done
    echo "$value"
}

# scene_lines(stage, step, setup, hold, overrides...): one report_modes line per scene
scene_lines() {
    local stage=$1 step=$2 setup=$3 hold=$4 mode corner
    shift 4
    for mode in $modes; do
        for corner in $corners; do
            printf '%s: %s, %-5s %-4s setup %7s ns TNS %9.2f ns, hold %7s ns TNS %9.2f ns\n' "$stage" "$step" \
                "$mode" "$corner" "$(figure "$stage:setup:${mode}_$corner" "$setup" "$@")" 0 \
                "$(figure "$stage:hold:${mode}_$corner" "$hold" "$@")" 0
        done
    done
}

# write_logs(overrides...): a route and an ECO log as the last layout printed them, with stage figures overridden
write_logs() {
    {
        echo "route: global route has no overflow, 0 gcells above the adjusted capacity"
        scene_lines route "global route, repaired" -0.200 -0.010
        echo "route: 0 antenna violations after global route"
        echo "route: 1 antenna violations after detailed route, round 1"
        echo "route: $(figure route:drc 0 "$@") router violations"
        echo "route: $(figure route:antenna 0 "$@") antenna violations"
        scene_lines route "detailed route, extracted" 0.157 0.051 route:setup:xgs_slow=-0.046 "$@"
        echo "worst slack max -0.05"
    } > "$work/route.log"
    {
        scene_lines eco extracted -0.260 -0.063
        scene_lines eco repaired 0.057 0.050 eco:setup:xgs_slow=-0.366 "$@"
        echo "eco: 895 net wires routed again, $(figure eco:drc 0 "$@") router violations, 0 antenna violations"
    } > "$work/eco.log"
    touch -d '1 minute ago' "$work/route.log"
    cp "$work/pending.base" "$work/pending"
}

# run_case(name, expected exit): the gate on the case's files, its exit against the expected one
cases=0
failures=0
run_case() {
    local name=$1 expected=$2 status
    python3 "$gate" --pending "$work/pending" --settings "$work/settings.tcl" --route "$work/route.log" \
        --eco "$work/eco.log" > "$work/out" 2>&1
    status=$?
    grep -v '^flow gate: pass' "$work/out" | sed 's/^/    /'
    cases=$((cases + 1))
    if [ "$status" -eq "$expected" ]; then
        echo "flow gate test: $name, exit $status as expected"
    else
        echo "flow gate test: FAIL $name, exit $status, expected $expected"
        failures=$((failures + 1))
    fi
}

# Check each case
write_logs
run_case "listed figures as listed" 0

write_logs eco:setup:xgs_slow=-0.380
run_case "listed figure 0.014 ns worse" 1

write_logs eco:setup:xgs_slow=-0.374
run_case "listed figure 0.008 ns worse, within the tolerance" 0

write_logs eco:setup:xgs_slow=-0.376
run_case "listed figure 0.010 ns worse, at the tolerance" 0

write_logs route:setup:xgs_slow=-0.057
run_case "route stage figure 0.011 ns worse" 1

write_logs eco:hold:gpon_fast=-0.002
run_case "negative figure with no row" 1

write_logs eco:setup:xgs_slow=0.004
run_case "listed figure now met" 1

write_logs
sed -i '/^eco: repaired, capture fast /d' "$work/eco.log"
run_case "scene line missing" 1

write_logs eco:setup:shift_slow=nan
run_case "slack line that does not parse" 1

write_logs
sed -i 's/ router violations, / violations, /' "$work/eco.log"
run_case "router count line changed" 1

write_logs route:drc=3
run_case "router violations with no row" 1

write_logs
rm "$work/eco.log"
run_case "ECO log missing" 1

write_logs
touch -d '1 hour ago' "$work/eco.log"
run_case "ECO log older than the route log" 1

write_logs
echo "flow:eco:hold:xgs_fast  ECO hold row without its figure" >> "$work/pending"
run_case "row without a figure" 1

write_logs
echo "flow:eco:setup:typical  -0.010 ns  no such scene" >> "$work/pending"
run_case "row naming no figure" 1

write_logs
printf 'set timing_corners {slow fast}\n' > "$work/settings.tcl"
run_case "settings without the modes" 1

if [ "$failures" -ne 0 ]; then
    echo "flow gate test: FAIL, $failures of $cases cases"
    exit 1
fi
echo "flow gate test: PASS, $cases of $cases cases"
