#!/usr/bin/env bash
# ============================================================================
# sources.sh : source tree that the flow and sign-off read
# ============================================================================

# The unit is built from the RTL with ECO 1's patch (the FRAME packet's
# bin-center count), which also changes the model, the bench and the cases.
# A speed grade puts its own files in place of their originals. The tree is
# refreshed with rsync -c, so that a flow stage restarts only on changed
# content.
#
# Usage: flow/sources.sh DEST PREFIX [GRADE_FOLDER PERIOD_NS]

set -euo pipefail

dest=$1
prefix=$2
grade=${3:-}
period=${4:-}
mkdir -p "$dest"

# A stage of its own, since several make calls can read the tree at once
stage=$(mktemp -d "$dest.stage.XXXXXX")
trap 'rm -rf "$stage"' EXIT
rsync -a design.json designs rtl constraints flow tb tests model "$stage/"
patch -p1 -s -d "$stage" < eco/frame_center_count.patch

# The patch carries the expected packets of the cases that it knew. Later
# cases are written again by the patched model.
(cd "$stage" && python3 tests/gen_cases.py workload_k7 > /dev/null)

if [ -n "$grade" ]; then
  rsync -a "$grade/rtl" "$grade/constraints" "$grade/flow" "$stage/"
  python3 flow/describe.py "$stage" "$prefix" --period "$period"
else
  python3 flow/describe.py "$stage" "$prefix"
fi
rsync -rc --delete "$stage/" "$dest/"
