#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_spares_cases.sh: spare check on good and broken DEFs
# ----------------------------------------------------------------------

set -u

cases=$(cd "$(dirname "$0")" && pwd)
check="$cases/../../scripts/check_spares.py"
settings="$cases/spares_settings.tcl"
output=$(mktemp)
trap 'rm -f "$output"' EXIT

passed=0
failed=0

# name, expected exit status, expected line, then the check's arguments
run_case() {
    local name=$1 status=$2 expected=$3
    shift 3
    python3 "$check" "$@" >"$output" 2>&1
    local actual=$?
    local verdict="SPARES PASS"
    [ "$status" -ne 0 ] && verdict="SPARES FAIL"

    if [ "$actual" -eq "$status" ] \
        && [ "$(tail -n 1 "$output")" = "$verdict" ] \
        && grep -qF -- "$expected" "$output"; then
        echo "pass  $name (exit $actual): $(grep -F -m 1 -- "$expected" "$output")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $actual, expected $status with \"$expected\""
        sed 's/^/      /' "$output"
        failed=$((failed + 1))
    fi
}

# layouts that pass
run_case good 0 "SPARES PASS" \
    --settings "$settings" --def "$cases/spares_good.def"
run_case good_used 0 "spare_0_0_inv_0 (INVx2_ASAP7_75t_L)" \
    --settings "$settings" --def "$cases/spares_good.def" \
    --used spare_0_0_inv_0
run_case loaded_used 0 "spare_1_0_inv_1 (INVx2_ASAP7_75t_L)" \
    --settings "$settings" --def "$cases/spares_loaded.def" \
    --used spare_1_0_inv_1

# layouts that fail
run_case untied 1 "FAIL input: spare_1_0_nand2_0/B on net n_inv is driven by u_inv/Y" \
    --settings "$settings" --def "$cases/spares_untied.def"
run_case floating 1 "FAIL input: spare_0_0_ao22_0/B2 is not connected" \
    --settings "$settings" --def "$cases/spares_floating.def"
run_case clock_tied 1 "FAIL clock: spare_1_0_flop_0/CLK is on tie net" \
    --settings "$settings" --def "$cases/spares_clock_tied.def"
run_case unchained 1 "FAIL scan: spare_1_0_flop_0/SI is on tie net" \
    --settings "$settings" --def "$cases/spares_unchained.def"
run_case loaded 1 "FAIL output: spare_1_0_inv_1/Y on net n_spare_inv has other pins: u_out_reg/SI" \
    --settings "$settings" --def "$cases/spares_loaded.def"
run_case far 1 "FAIL distance: 1 of 8 cells are farther than 16.000 um from an unused inv spare, worst 16.470 um at u_far" \
    --settings "$settings" --def "$cases/spares_far.def"
run_case missing_tie 1 "FAIL tie: spare_0_0_aoi21_0 has no tie cell" \
    --settings "$settings" --def "$cases/spares_missing_tie.def"
run_case wrong_master 1 "FAIL master: spare_0_0_nor2_0 is NOR2xp33_ASAP7_75t_L, expected NOR2x1_ASAP7_75t_L" \
    --settings "$settings" --def "$cases/spares_wrong_master.def"
run_case short 1 "FAIL count: oai21 found 1, expected 2" \
    --settings "$settings" --def "$cases/spares_short.def"
run_case used_spread 0 "note: after the change, distance: 4 of 7 cells are farther than 16.000 um from an unused flop spare" \
    --settings "$settings" --def "$cases/spares_good.def" \
    --used spare_0_0_flop_0

# checks that can't run
run_case none 2 "error: no spares found" \
    --settings "$settings" --def "$cases/spares_none.def"
run_case unknown_kind 2 "error: spare_0_0_mux2_0 is a spare of unknown kind mux2" \
    --settings "$settings" --def "$cases/spares_unknown_kind.def"
run_case unparsed 2 "unparsed NETS connection ( u_inv )" \
    --settings "$settings" --def "$cases/spares_unparsed.def"
run_case truncated 2 "NETS section not closed" \
    --settings "$settings" --def "$cases/spares_truncated.def"
run_case no_def 2 "error: DEF $cases/spares_absent.def not found" \
    --settings "$settings" --def "$cases/spares_absent.def"
run_case incomplete_settings 2 "do not set spare_distance" \
    --settings "$cases/spares_settings_incomplete.tcl" \
    --def "$cases/spares_good.def"
run_case used_unknown 2 "error: --used names spare_9_9_inv_0" \
    --settings "$settings" --def "$cases/spares_good.def" \
    --used spare_9_9_inv_0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
