#!/usr/bin/env bash
# ============================================================================
# prove.sh : eqcheck of one netlist against its level's RTL
# ============================================================================
# Exit status is that of eqcheck (0 equivalent, 1 not, 2 undecided, 3 to 5
# refused or broken), or 10 when the inputs could not be prepared.

set -u -o pipefail

level=$1
netlist=$2
run_name=$3

fail_setup() {
    echo "equiv $run_name: $*" >&2
    exit 10
}

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the run goes to the real build folder with inputs in in/.
mkdir -p "$BUILD_DIR" || fail_setup "cannot make $BUILD_DIR"
work=$(cd "$BUILD_DIR" && pwd -P)/equiv/$run_name
stages=$BUILD_DIR/$level/stages

test -f "$netlist" || fail_setup "no netlist at $netlist"
test -f "$stages/hints.lec" || fail_setup "no synthesis stages at $stages"
rm -rf "$work" && mkdir -p "$work/in" || fail_setup "cannot make $work"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
"$PYTHON" scripts/design_files.py "$DESIGN_JSON" > "$work/in/files.f" \
    || fail_setup "no file list from $DESIGN_JSON"

lib_options=()
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done
box_options=()
for box in $EQUIV_BOXES; do
    box_options+=(--blackbox "$box")
done

gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" \
    --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    $(cat "$work/in/files.f") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail_setup "the reference was not written"; }
if grep -q '^stop' "$work/in/ref.findings"; then
    fail_setup "the reference stopped: $(grep '^stop' "$work/in/ref.findings" | head -3)"
fi

# Places where the reference holds x, which the job lets take any value
{ grep '^x ' "$work/in/ref.findings"; grep -h 'SV-276' "$work/ref.log"; } > "$work/x_places.txt"
echo "equiv $run_name: x findings of the reference: $(grep -c '^x ' "$work/x_places.txt") (see $work/x_places.txt)"

# ----------------------------------------------------------------------------
# Netlist copy and hints
# ----------------------------------------------------------------------------
netlist_sha=$(sha256sum "$netlist" | cut -c1-12)
"$PYTHON" tools/equiv/strip_netlist.py "$netlist" "$work/in/net.v" --top "$level" \
    --remove-port scan_out || fail_setup "the netlist copy failed"
cp -r "$stages" "$work/in/stages" || fail_setup "cannot copy $stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
quoted_clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$level|" \
    -e "s|@LIBS@|${quoted_libs%, }|" \
    -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@CONTROL_RULE@|$EQUIV_CONTROL_RULE|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    tools/equiv/job.yaml > "$work/job.yaml"
if grep -q '@[A-Z_]*@' "$work/job.yaml"; then
    fail_setup "job template has unfilled fields"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The outer time-out only catches a run that ignores its own wall budget.
cd "$work"
start=$(date +%s)
timeout $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)

if [ "$status" -eq 0 ] && ! grep -q '^Verdict: EQUIVALENT (exit 0)' <<< "$verdict"; then
    echo "eqcheck exit 0 without an equivalent verdict" >> eqcheck.out
    status=5
fi
if [ "$status" -eq 124 ]; then
    verdict="stopped after $((EQUIV_BUDGET + 300)) s"
    status=2
fi

printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$run_name" "$(basename "$netlist")" "$netlist_sha" "$status" \
    "$seconds" "${verdict:-no verdict}" > result.tsv
echo "equiv $run_name ($(basename "$netlist"), sha256 $netlist_sha): exit $status after $seconds s"
echo "  ${verdict:-no verdict line, see $work/eqcheck.out}"
if [ "$status" -ne 0 ]; then
    grep -E 'difference|diagnosis|point' eqcheck.out | head -20
fi
exit "$status"
