#!/bin/sh
# ----------------------------------------------------------------------------
# check_sdc.sh: hand-off SDC stands alone
# ----------------------------------------------------------------------------
# Called with the functional and the shift SDC.
set -u
func=$1
shift_sdc=$2
status=0

fail() {
    echo "FAIL  $1"
    status=1
}

for sdc in "$func" "$shift_sdc"; do
    if [ ! -s "$sdc" ]; then
        fail "$sdc is missing or empty"
        continue
    fi

    # Commands outside the file
    if grep -v '^[[:space:]]*#' "$sdc" | grep -nE '(^|[[:space:];[{])(source|at_mean_arrival|mean_clock_arrival)([[:space:]]|$)'; then
        fail "$sdc sources a file or calls its procedures"
    fi

    # Environment
    if grep -v '^[[:space:]]*#' "$sdc" | grep -nE 'env\(|\$env|getenv'; then
        fail "$sdc reads the environment"
    fi

    # Paths of this machine, comments included
    if grep -nE '(^|[[:space:]{"'\''=])(/|~/)[[:alnum:]_.]' "$sdc"; then
        fail "$sdc names an absolute path"
    fi

    for clock in clk ring_clk; do
        grep -q "^create_clock -name $clock " "$sdc" || fail "$sdc creates no clock $clock"
    done
done

# Scan enable, held in each mode
grep -q '^set_case_analysis 0 \[get_ports {scan_en}\]' "$func" || fail "$func does not hold scan_en at 0"
grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]' "$shift_sdc" || fail "$shift_sdc does not hold scan_en at 1"

[ $status -eq 0 ] && echo "PASS  $func and $shift_sdc stand alone, scan_en held at 0 and 1"
exit $status
