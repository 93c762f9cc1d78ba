#!/usr/bin/env bash
# Fails when a netlist or DEF instantiates the withdrawn fakeram7_64x256, and
# also when it is given nothing, or a file that is missing or holds no design.
set -uo pipefail

withdrawn=fakeram7_64x256

if [ $# -eq 0 ]; then
  echo "check_withdrawn: no netlist given" >&2
  exit 1
fi

status=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "check_withdrawn: FAIL $file is missing or empty" >&2
    status=1
    continue
  fi
  case $file in
    *.gz) reader=(zcat -- "$file") ;;
    *) reader=(cat -- "$file") ;;
  esac
  designs=$("${reader[@]}" | grep -Ec '^[[:space:]]*(module[[:space:]]|COMPONENTS[[:space:]])' || true)
  if [ "$designs" -eq 0 ]; then
    echo "check_withdrawn: FAIL $file holds no module or COMPONENTS section" >&2
    status=1
    continue
  fi
  hits=$("${reader[@]}" | grep -En "(^|[^A-Za-z0-9_\$])$withdrawn([^A-Za-z0-9_\$]|\$)" || true)
  if [ -n "$hits" ]; then
    echo "check_withdrawn: FAIL $file names $withdrawn" >&2
    echo "$hits" | head -5 >&2
    status=1
  else
    echo "check_withdrawn: pass $file"
  fi
done
exit $status
