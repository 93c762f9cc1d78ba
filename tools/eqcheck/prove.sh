#!/usr/bin/env bash
# Proves one netlist equal to the RTL. The checker refuses paths through a
# symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
set -euo pipefail

work=$1
mkdir -p "$work"
work=$(realpath "$work")
here=$(pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

real_paths() { for file in "$@"; do realpath "$file"; done; }

libs=$(real_paths $EQ_LIBS)
files=$(real_paths $EQ_FILES)
includes=""
for folder in $EQ_INCLUDES; do includes+=" -I $(realpath "$folder")"; done
lib_words=""
for lib in $libs; do lib_words+=" --lib $lib"; done

remove=""
if [ "${EQ_SCAN:-0}" = 1 ]; then
  remove="--remove-port scan_out"
fi

# reference from the RTL
$SYNTH ref --top "$EQ_TOP" $lib_words $includes $remove --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# candidate, without the scan outputs where chains are stitched
if [ "${EQ_SCAN:-0}" = 1 ]; then
  python3 "$here/tools/eqcheck/drop_port.py" "$EQ_NETLIST" "$work/in/net.v" "$EQ_TOP" scan_out
else
  cp "$EQ_NETLIST" "$work/in/net.v"
fi

hints="hints: []"
if [ -n "${EQ_STAGES:-}" ] && [ -d "$EQ_STAGES" ]; then
  cp -rL "$EQ_STAGES" "$work/in/st"
  hints="hints: ['in/st']"
fi
constants=""
if [ "${EQ_SCAN:-0}" = 1 ]; then
  constants="constants: {scan_en: 0}"
fi

# an x, an undriven net or a free case item of the RTL may take any value
golden_x=free
if grep -Eq '^(x|z|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|z|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt" | head -20
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@HINTS@|$hints|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$EQ_WALL_S|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$here/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck: $EQ_TOP proved equal to the RTL" ;;
  1) echo "eqcheck: FAIL $EQ_TOP differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "eqcheck: FAIL no answer for $EQ_TOP within the budget" ;;
  *) echo "eqcheck: FAIL the check could not run (exit $status)" ;;
esac
exit $status
