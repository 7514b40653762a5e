#!/usr/bin/env bash
# Counterexample of mutant engine_172
#
# Copies rtl/ twice into build/formal/engine_172_trace, applies
# tests/cases/mutants/engine_172.patch to the second copy and runs the bounded
# check of proof.sby. It ends OK when the check fails with a trace, which shows
# that the mutant changes an engine output. Any other ending fails.
set -u
cd "$(dirname "$0")/../../../.."
work=${BUILD:-build}/formal/engine_172_trace

echo "engine_172 trace: $(date -u '+%Y-%m-%d %H:%M UTC')"
rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"
cp -r tests/cases/mutants/engine_172_trace/. "$work/"
cp -r rtl "$work/gold/"
cp -r rtl "$work/mutant/"
if ! patch -s -p1 -d "$work/mutant" < tests/cases/mutants/engine_172.patch; then
    echo "engine_172 trace: the patch does not apply"
    exit 1
fi

# build the clock gate pass
if ! yosys-config --build "$work/gate_enable.so" tests/formal/gate_enable.cc > "$work/gate_enable.log" 2>&1; then
    echo "engine_172 trace: tests/formal/gate_enable.cc does not build"
    exit 1
fi

begin=$(date +%s)
(cd "$work" && timeout "${PROOF_TIMEOUT:-1800}" sby -f proof.sby > sby.log 2>&1)
end=$(date +%s)
verdict=$(awk '{print $1}' "$work/proof/status" 2>/dev/null)
step=$(grep -o "failed assertion.* step [0-9]*" "$work/sby.log" | grep -o "[0-9]*$")
echo "engine_172 trace: ${verdict:-NONE} at step ${step:-none}, $((end - begin)) s"
if [ "${verdict:-}" = FAIL ] && ls "$work"/proof/engine_*/trace*.vcd > /dev/null 2>&1; then
    echo "ENGINE_172 DIFFERS"
    exit 0
fi
echo "ENGINE_172 TRACE NOT FOUND"
exit 1
