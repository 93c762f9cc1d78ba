#!/usr/bin/env bash
# Builds the run-time copy of the ASAP7 platform that every flow step reads.
# The memory release withdrew fakeram7_64x256, so its views and every mention
# of it in the platform's configuration are left out of the copy.
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-build/platform/asap7}
withdrawn=fakeram7_64x256

if [ ! -d "$source_dir" ]; then
  echo "platform: $source_dir not found" >&2
  exit 1
fi

staging=$target.partial
rm -rf "$staging"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$staging"

# views of the withdrawn macro
removed=0
while IFS= read -r -d '' file; do
  echo "platform: removed ${file#$staging/}"
  rm -f "$file"
  removed=$((removed + 1))
done < <(find "$staging" -type f -name "$withdrawn.*" -print0)
if [ "$removed" -eq 0 ]; then
  echo "platform: no view of $withdrawn found in $source_dir" >&2
  exit 1
fi

# entries in the memory generator's configuration
while IFS= read -r file; do
  python3 - "$file" "$withdrawn" "${file#$staging/}" <<'PY'
import re, sys
path, name, label = sys.argv[1:4]
text = open(path).read()
entry = re.compile(r',?\s*\{[^{}]*"name"\s*:\s*"' + re.escape(name) + r'"[^{}]*\}', re.S)
text, count = entry.subn('', text)
if count == 0:
    sys.exit(f"platform: {label} names {name} outside a list entry")
open(path, 'w').write(text)
print(f"platform: dropped {count} entry from {label}")
PY
done < <(grep -rl --exclude='*.gds*' --exclude='*.lib*' "$withdrawn" "$staging" || true)

if grep -rIl "$withdrawn" "$staging"; then
  echo "platform: $withdrawn is still named in the files above" >&2
  exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "platform: $target ready without $withdrawn"
