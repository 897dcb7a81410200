#!/bin/bash
# usage: scripts/eco_src.sh [folder]
# Release 1.1's sources: a copy of the frozen rtl/, tb/, model/, tests/ and design.json with
# eco/core_reset.patch applied (default folder build/eco/src). The copy's design.json names the
# copy's files, so that sign-off, the bench and the flow read the patched design; the bench's data
# stay in tests/cases, which the bench reads from the project's root.
# Files whose content is unchanged keep their dates, so that make redoes only what the patch moved.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco/src}
patch_file=eco/core_reset.patch

for tool in patch rsync python3; do
    command -v $tool > /dev/null || { echo "ECO SOURCES FAIL: $tool not found"; exit 1; }
done
test -s "$patch_file" || { echo "ECO SOURCES FAIL: $patch_file missing"; exit 1; }

stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
cp -r rtl tb model tests design.json "$stage/"
# a hunk that does not apply stops the copy, and so does a fuzzy one
patch -d "$stage" -p1 -F0 --no-backup-if-mismatch --batch < "$patch_file" > "$stage/patch.log" || {
    cat "$stage/patch.log"; echo "ECO SOURCES FAIL: $patch_file does not apply"; exit 1; }
if grep -Eq 'fuzz|offset' "$stage/patch.log"; then
    cat "$stage/patch.log"; echo "ECO SOURCES FAIL: $patch_file applies only with fuzz or offset"; exit 1
fi
rm "$stage/patch.log"
python3 - "$stage" "$out" <<'PY'
import json
import sys

stage, out = sys.argv[1], sys.argv[2]
with open(f"{stage}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{out}/{design['model']}"
with open(f"{stage}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
mkdir -p "$out"
rsync -rc --delete "$stage/" "$out/"
echo "ECO SOURCES: $out from $patch_file ($(grep -c '^+++ ' "$patch_file") files patched)"
