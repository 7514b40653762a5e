#!/usr/bin/env bash
# Mutant equivalence proofs
#
# For each folder tests/formal/NAME: copy rtl/ twice into build/formal/NAME/VARIANT (gold/ and mutant/), apply
# tests/cases/mutants/NAME.patch to the mutant copy and run the folder's proof.sby there, which must end PASS.
# Then repeat with NAME_differs.patch, a mutant that does change an output, which must end FAIL with a trace.
# Any other ending (error, time-out, unknown, a missing file) fails the target.
set -u
cd "$(dirname "$0")/.."
root=$PWD
build=${BUILD:-build}/formal
only=${1:-}
status=0
count=0

prepare() {
    local name=$1 variant=$2 patch=$3 work=$4
    rm -rf "$work"
    mkdir -p "$work/gold" "$work/mutant"
    cp -r "tests/formal/$name/." "$work/"
    cp -r rtl "$work/gold/"
    cp -r rtl "$work/mutant/"
    if [ ! -f "$patch" ]; then
        echo "  $name/$variant: missing $patch"
        return 1
    fi
    if ! patch -s -p1 -d "$work/mutant" < "$patch"; then
        echo "  $name/$variant: $patch does not apply"
        return 1
    fi
    if diff -rq "$work/gold" "$work/mutant" > /dev/null; then
        echo "  $name/$variant: $patch changes nothing"
        return 1
    fi
}

run_one() {
    local name=$1 variant=$2 expect=$3 patch=$4
    local work=$build/$name/$variant
    local begin end verdict
    prepare "$name" "$variant" "$patch" "$work" || return 1
    begin=$(date +%s)
    (cd "$work" && timeout "${PROOF_TIMEOUT:-1800}" sby -f proof.sby > sby.log 2>&1)
    end=$(date +%s)
    verdict=$(cat "$work/proof/status" 2>/dev/null | awk '{print $1}')
    verdict=${verdict:-NONE}
    if [ "$expect" = FAIL ] && [ "$verdict" = FAIL ] && ! ls "$work"/proof/engine_*/trace*.vcd > /dev/null 2>&1; then
        verdict=FAIL_WITHOUT_TRACE
    fi
    printf '  %-16s %-8s expected %-4s got %-18s %5d s\n' "$name" "$variant" "$expect" "$verdict" $((end - begin))
    [ "$verdict" = "$expect" ]
}

echo "mutant proofs: $(date -u '+%Y-%m-%d %H:%M UTC')"
for folder in tests/formal/*/; do
    name=$(basename "$folder")
    [ -n "$only" ] && [ "$name" != "$only" ] && continue
    [ -f "$folder/proof.sby" ] || { echo "  $name: no proof.sby"; status=1; continue; }
    count=$((count + 1))
    run_one "$name" survivor PASS "tests/cases/mutants/$name.patch" || status=1
    run_one "$name" differs FAIL "tests/cases/mutants/${name}_differs.patch" || status=1
done

if [ "$count" -eq 0 ]; then
    echo "mutant proofs: no proof found"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
fi
echo "MUTANT PROOFS PASS ($count)"
