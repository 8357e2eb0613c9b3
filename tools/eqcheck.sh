#!/usr/bin/env bash
# Equivalence of one level's netlist with its RTL
# usage: tools/eqcheck.sh LEVEL NETLIST HINTS FOLDER THREADS LIBS... -- RTL...
set -euo pipefail

level=$1 netlist=$2 hints=$3 folder=$4 threads=$5
shift 5
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

boxes=()
clocks="core_clk"
extra=""
removed=()

# A netlist with scan is compared with scan_en held low, and without the
# scan outputs, which the RTL ties low.
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    extra="constants: {scan_en: 0}"
    removed=(--remove-port scan_out)
    python3 - "$work/in/net.v" "$level" <<'SCRIPT'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is not a port of " + top)
ports.remove("scan_out")
start, end = header.span(1)
text = text[:start] + ", ".join(ports) + text[end:]
text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no output declaration of scan_out")
open(path, "w").write(text)
SCRIPT
fi
if [ "$level" = anhinga ]; then
    boxes=(--blackbox cavity)
    clocks="core_clk, reg_clk"
    # Two clocks: the pulse rule is off, so glitches and crossings are left
    # to the crossing check of sign-off.
    if [ -n "$extra" ]; then
        extra="$extra\n"
    fi
    extra="${extra}control_rule: off"
fi

gatesyn ref --top "$level" "${boxes[@]}" "${removed[@]}" $(printf -- '--lib %s ' "${libs[@]}") \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; exit 1; }

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck.yaml | awk -v extra="$extra" '$0 == "@EXTRA@" { if (extra != "") print extra; next } { print }' \
    > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
    echo "equivalence of $level: eqcheck exit $status, and only 0 passes"
    exit 1
fi
