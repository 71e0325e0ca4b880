#!/bin/sh
# Equivalence of a netlist with the RTL: tools/equivalence.sh WORK TOP THREADS BUDGET_S STAGES LIBERTY... -- RTL...
# WORK is a real folder (no link on the way) that holds in/netlist.v; the RTL paths count from the current one.
set -e
work=$1 top=$2 threads=$3 budget=$4 stages=$5
shift 5
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift

# Reference: the RTL as synthesis reads it, without the scan outputs that the RTL ties low
lib_options=""
for lib in $libs; do lib_options="$lib_options --lib $lib"; done
gatesyn ref --top "$top" --remove-port scan_out $lib_options --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

# Every value of the reference must be defined, so that the proof runs with golden_x free: an x, z, undriven
# net or case pragma that the findings list fails the check, and a missing findings file fails it too
findings="$work/in/reference.findings"
[ -s "$findings" ] || { echo "no reference findings in $findings"; exit 1; }
open_values=$(grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$findings" || true)
if [ -n "$open_values" ]; then
    echo "the RTL leaves values open, so the proof would not be made:"
    echo "$open_values"
    grep -E '^warning .*(end of|x there)' "$findings" || true
    exit 1
fi
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    -e "s|@LIBERTY@|$liberty|" "$(dirname "$0")/eqcheck.yaml.in" > "$work/job.yaml"

# The prover refuses paths through links and inputs in its own folder: it runs in WORK, the inputs in in/
echo "equivalence proof (up to $budget s)"
start=$(date +%s)
status=0
# The prover keeps its own budget; the guard ends a run that overstays it by five minutes
(cd "$work" && timeout $(( budget + 300 )) eqcheck --config job.yaml > run.log 2>&1) || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || echo "the proof overstayed its budget and was ended"
verdict=$(grep "Verdict" "$work/run.log" | tail -1)
echo "$verdict"
[ "$status" -eq 0 ] || exit "$status"

# Only a pass with free golden values counts
case "$verdict" in
    *"Verdict: EQUIVALENT"*) ;;
    *) echo "exit 0 without an equivalent verdict"; exit 1 ;;
esac
case "$verdict" in
    *golden_x*) echo "the pass leaves golden values open"; exit 1 ;;
esac
