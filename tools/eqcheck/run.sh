#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
shift 2
: "${EQUIV_LIBS:?no Liberty files given}"
: "${EQUIV_BOXES:=}"
: "${EQUIV_TOP:=$level}"
: "${EQUIV_DEFINES:=}"
: "${THREADS:=4}"

# INPUTS
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# real build folder and reads everything from in/ below it.
work=build/ci/equivalence/$level
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "designs/$level.json")
library_options=()
for lib in $EQUIV_LIBS; do
    library_options+=(--lib "$lib")
done
box_options=()
for box in $EQUIV_BOXES; do
    box_options+=(--blackbox "$box")
done
define_options=()
for define in $EQUIV_DEFINES; do
    define_options+=(-D "$define")
done

gatesyn ref --top "$EQUIV_TOP" --threads "$THREADS" "${library_options[@]}" "${box_options[@]}" "${define_options[@]}" \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"
python3 tools/eqcheck/drop_ports.py "$netlist" "$work/in/net.v" --top "$EQUIV_TOP" --port scan_out
hints=()
for folder in "$@"; do
    hint="in/hints_${#hints[@]}"
    cp -r "$folder" "$work/$hint"
    hints+=("'$hint'")
done

# JOB
# An x in the RTL (a default arm, an index past the end) may take either value in the
# netlist, so the reference's findings decide how it is compared.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
{
    sed -e "s/@TOP@/$EQUIV_TOP/g" -e "s/@THREADS@/$THREADS/" -e "s/@GOLDEN_X@/$golden_x/" tools/eqcheck/job.yaml
    printf "clock: [%s]\n" "$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')"
    if [ ${#hints[@]} -gt 0 ]; then
        printf "hints: [%s]\n" "$(IFS=,; echo "${hints[*]}" | sed 's/,/, /g')"
    fi
} > "$work/job.yaml"

# PROOF
cd "$work"
eqcheck --config job.yaml
