#!/usr/bin/env bash
# Usage: eqcheck.sh OUT TOP NETLIST STAGES "CLOCKS" "CONSTANTS" "REMOVED_PORTS" "BLACKBOXES" "LIBS" RTL...
set -euo pipefail

out=$1 top=$2 netlist=$3 stages=$4 clocks=$5 constants=$6 removed=$7 blackboxes=$8 libs=$9
shift 9
rtl=("$@")
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL:-3600}
control_rule=${EQUIV_CONTROL_RULE:-on}
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through a symbolic link and inputs beside its job.
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

# REFERENCE
# The RTL ties the scan outputs low, so they come off the reference here and
# off a copy of the netlist below.
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
port_args=()
for port in $removed; do
    port_args+=(--remove-port "$port")
done
box_args=()
for box in $blackboxes; do
    box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${port_args[@]}" "${box_args[@]}" -I rtl \
    --findings "$out/in/reference.findings" -o "$out/in/reference.v" "${rtl[@]}" \
    > "$out/reference.log" 2>&1 || { tail -20 "$out/reference.log"; exit 1; }

# An x or an undriven net in the RTL may then take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$out/in/reference.findings"; then
    golden_x=dont_care
fi

# NETLIST
python3 - "$netlist" "$top" "$out/in/netlist.v" $removed <<'PYTHON'
import re
import sys

source, top, target, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"no module {top} in {source}")
end = text.index("endmodule", start.end())
module = text[start.start():end]
header_end = module.index(";")
header, body = module[:header_end], module[header_end:]
for port in ports:
    name = re.escape(port)
    header, count = re.subn(r"\s*,\s*" + name + r"\b|\b" + name + r"\s*,", "", header, count=1)
    if count == 0:
        sys.exit(f"{top} has no port {port}")
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count == 0:
        sys.exit(f"{top} declares no output {port}")
open(target, "w").write(text[:start.start()] + header + body + text[end:])
PYTHON
cp -r "$(cd "$stages" && pwd -P)" "$out/in/stages"

# JOB
quote() { local list=(); for word in "$@"; do list+=("'$word'"); done; local IFS=,; echo "${list[*]}"; }
constant_map=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quote $libs)|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quote $clocks)|" -e "s|@CONSTANTS@|$constant_map|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$here/eqcheck.yaml.in" > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [[ $status != 0 ]]; then
    echo "equivalence: exit $status (0 is a proof; 1 a difference; 2 no answer)" >&2
fi
exit $status
