#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

tile_gp=build/corr_tile/results/ihp-sg13g2/corr_tile/base/3_3_place_gp.odb
top_gp=build/melaka_acq/results/ihp-sg13g2/melaka_acq/base/3_3_place_gp.odb

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >"$out/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), log $out/$name.log" >"$out/$name.result"
    fi
}

signoff_function() {
    signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$2" --out "$out/signoff-$1"
}

signoff_early() {
    signoff run "signoff/$1.toml" --early "$2" -j 2 --out "$out/signoff-$1-early"
}

tile_flow() {
    make corr_tile-ci corr_tile-ci-faults &&
        signoff_early corr_tile "$tile_gp" &&
        LEVEL=corr_tile ODB="$tile_gp" openroad -exit -no_init scripts/check_floorplan.tcl
}

top_flow() {
    make melaka_acq-globalplace &&
        signoff_early melaka_acq "$top_gp" &&
        make check-floorplan
}

# function checks, one level each
check signoff-corr_tile signoff_function corr_tile 3 &
check signoff-melaka_acq signoff_function melaka_acq 4 &

# flow through global placement, early sign-off and floorplan checks
check flow-corr_tile tile_flow &
check flow-melaka_acq top_flow &

# the project's own tests on sources
check model python3 model/test_model.py
check views make check-views
check xprop-rtl make check-xprop-corr_tile-rtl check-xprop-melaka_acq-rtl check-xprop-faults
check formal make formal-capture formal-capture-faults
check bench-faults make sim-top-faults
wait

# the project's own tests on the synthesized and placed netlists
check xprop-netlists make check-xprop-corr_tile check-xprop-melaka_acq
check scan-corr_tile make check-scan-corr_tile check-scan-faults

cat "$out"/*.result
passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
test "$failed" = 0
