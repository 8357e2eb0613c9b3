#!/usr/bin/env bash
# Equivalence of two combinational cones, for the cut proofs of the patch derivation
# usage: tools/eqcheck_cut.sh REFERENCE IMPLEMENTATION TOP FOLDER
# Exit 0: equal. Exit 1: not equal, with one input value a line in
# FOLDER/counterexample.txt. Any other exit gives no verdict.
set -euo pipefail

# A failure of this script must never read as exit 1, not equal.
trap 'echo "cut proof: tools/eqcheck_cut.sh failed at line $LINENO" >&2; exit 5' ERR
if [ $# -ne 4 ]; then
    echo "usage: tools/eqcheck_cut.sh REFERENCE IMPLEMENTATION TOP FOLDER" >&2
    exit 5
fi
reference=$1 implementation=$2 top=$3 folder=$4

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/counterexample.txt"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$implementation" "$work/in/implementation.v"

cd "$work"
status=0
eqcheck in/reference.v in/implementation.v --top "$top" --mode strict --no-guess \
    --threads 1 --wall "${EQCHECK_CUT_WALL:-120}" --report report.json > eqcheck.log 2>&1 || status=$?
if [ $status -ne 0 ] && [ $status -ne 1 ]; then
    tail -5 eqcheck.log >&2
    echo "cut proof in $work: eqcheck exit $status, no verdict" >&2
    exit $status
fi

# Hold the exit code to the report, and take the witness of a difference.
# A cone must reach exactly one compared output, or the verdict says nothing.
if python3 - report.json $status counterexample.txt <<'SCRIPT'
import json, sys
path, status, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report = json.load(open(path))
verdict = report.get('verdict')
compared = report.get('comparison', {}).get('compare_points_compared')
if compared != 1:
    sys.exit(f'eqcheck compared {compared} outputs, not 1')
if status == 0:
    if verdict != 'EQUIVALENT':
        sys.exit(f'eqcheck exit 0 with verdict {verdict}')
    sys.exit(0)
if verdict != 'NOT-EQUIVALENT':
    sys.exit(f'eqcheck exit 1 with verdict {verdict}')
differences = report['comparison'].get('differences') or []
if not differences or not differences[0].get('witness_complete'):
    sys.exit('eqcheck gave no complete witness of the difference')
witness = differences[0]['witness']
with open(out, 'w') as handle:
    for name, value in sorted(witness.items()):
        # the tool's flag of a race, which a cone without clocks must not raise
        if name.startswith('$'):
            if value:
                sys.exit(f'eqcheck witness sets {name}')
            continue
        handle.write(f'{name} {value}\n')
SCRIPT
then
    exit $status
fi
echo "cut proof in $work: the report does not bear out eqcheck exit $status" >&2
exit 5
