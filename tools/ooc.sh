#!/usr/bin/env bash
# usage: tools/ooc.sh TOP FREQ [CLOCKS] [FILE...]
#   TOP     module to time alone
#   FREQ    MHz for every clock not named in CLOCKS
#   CLOCKS  "net=MHz net=MHz ...", may be empty
#   FILE    sources (default: the rtl file that defines TOP); other modules
#           and packages are found by name in the rtl folders
# PARAMS="NAME=VALUE ..." overrides parameters of TOP, OUT sets the build folder.
set -euo pipefail

if [[ $# -lt 2 ]]; then
    sed -n '2,8p' "$0" | sed 's/^# \{0,1\}//'
    exit 2
fi

top=$1
freq=$2
clocks=${3:-}
shift $(( $# >= 3 ? 3 : 2 ))
root=$(cd "$(dirname "$0")/.." && pwd)

for tool in yosys yosys-config nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "ooc: $tool not found" >&2; exit 2; }
done

if [[ $# -gt 0 ]]; then
    files=("$@")
else
    mapfile -t files < <(grep -lE "^\s*module\s+$top\b" -r "$root/rtl" --include='*.sv' || true)
fi
[[ ${#files[@]} -gt 0 ]] || { echo "ooc: no file in rtl defines module $top" >&2; exit 2; }
search=$(find "$root/rtl" -type d | sort | sed 's/^/-y /' | tr '\n' ' ')

out=${OUT:-$root/build/flow/ooc/$top}
mkdir -p "$out"
cells=$out/ecp5_cells.v
"$root/tools/ecp5_cells.sh" "$cells"

overrides=""
for param in ${PARAMS:-}; do
    overrides+=" -G $param"
done

# synthesis
yosys -q -l "$out/synth.log" -p "
    read_slang --top $top$overrides $search -Y .sv --empty-blackboxes -v $cells ${files[*]}
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -q -o $out/utilization.txt stat
" > /dev/null || { echo "ooc: synthesis failed, see $out/synth.log" >&2; tail -20 "$out/synth.log" >&2; exit 1; }

# clocks
: > "$out/clocks.py"
for clock in $clocks; do
    name=${clock%%=*}
    mhz=${clock#*=}
    [[ $name != "$clock" && -n $mhz ]] || { echo "ooc: clock '$clock' is not net=MHz" >&2; exit 2; }
    echo "ctx.addClock(\"$name\", $mhz)" >> "$out/clocks.py"
done

# place and route
status=0
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --placer "${PLACER:-static}" \
    --json "$out/$top.json" --freq "$freq" --pre-pack "$out/clocks.py" \
    --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 || status=$?

python3 "$root/tools/flow_report.py" ooc --log "$out/pnr.log" --report "$out/report.json" \
    --utilization "$out/utilization.txt" || status=$(( status ? status : 1 ))
if [[ $status -ne 0 ]]; then
    grep -E "^ERROR" "$out/pnr.log" >&2 || true
    echo "ooc: $top failed, see $out/pnr.log" >&2
fi
exit "$status"
