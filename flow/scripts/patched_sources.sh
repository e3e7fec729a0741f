#!/bin/sh
# Copies rtl/, tb/ and design.json to SRC, applies each PATCH there in order, and writes DESIGN, a
# design.json that names the patched files from the project's root, as sign-off reads it. The patches
# go on a fresh copy, which is then synchronized into SRC by content, so that a file whose content is
# unchanged keeps its date and the flow does not run again for it.
# Usage: flow/scripts/patched_sources.sh SRC DESIGN PATCH...
set -e
[ $# -ge 3 ] || { echo "usage: $0 SRC DESIGN PATCH..." >&2; exit 2; }
src=$1
design=$2
shift 2
fresh=$src.fresh
rm -rf "$fresh"
mkdir -p "$fresh" "$src"
cp -r rtl tb design.json "$fresh"/
for patch in "$@"; do
  patch -s -p1 -d "$fresh" --no-backup-if-mismatch < "$patch" || { echo "FAIL patched-sources $patch does not apply" >&2; exit 1; }
done
rsync -rc --delete "$fresh"/ "$src"/
rm -rf "$fresh"
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
  d["model"] = prefix + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' "$src/design.json" "$src" "$design"
