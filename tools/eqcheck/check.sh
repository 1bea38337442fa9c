#!/usr/bin/env bash
# ==============================================================================
# check.sh : eqcheck of a netlist against the RTL
# ==============================================================================
set -euo pipefail

work=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
libs=$5
clocks=$6
threads=$7
wall=$8
shift 8
here=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
touch "$work/in/ref.v.boxes"

# Netlist copy without the scan outputs
python3 "$here/drop_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# Unknowns in the reference may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

quote() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$(quote $libs)|" \
    -e "s|@CLOCKS@|$(quote $clocks)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@IGNORED@|'TAPCELL*', 'FILLER*', 'DECAP*'|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: $top equivalent" ;;
  1) echo "eqcheck: $top NOT equivalent (see $work/eqcheck.log)" ;;
  2) echo "eqcheck: $top no answer within ${wall} s, counted as a failure" ;;
  *) echo "eqcheck: $top could not be checked (exit $status)" ;;
esac
exit $status
