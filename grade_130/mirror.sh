#!/usr/bin/env bash
# ============================================================================
# mirror.sh : source tree of the 130 MHz grade
# ============================================================================

# The grade is release 1.1 (the sources with ECO 1's patch) with the files
# under grade_130/ in place of their originals. The tree is refreshed with
# rsync -c, so that a flow stage restarts only on changed content.

set -euo pipefail

dest=$1
prefix=$2
mkdir -p "$dest"

# A stage of its own, since several make calls can read the tree at once
stage=$(mktemp -d "$dest.stage.XXXXXX")
trap 'rm -rf "$stage"' EXIT
rsync -a design.json designs rtl constraints flow tb tests model "$stage/"
patch -p1 -s -d "$stage" < eco/frame_center_count.patch
rsync -a grade_130/rtl grade_130/constraints grade_130/flow "$stage/"
python3 grade_130/describe.py "$stage" "$prefix"
rsync -rc --delete "$stage/" "$dest/"
