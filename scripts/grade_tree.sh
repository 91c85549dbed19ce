#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# grade_tree.sh : build tree of a speed grade
# ----------------------------------------------------------------------------
# The grade builds with the release's make files and scripts in a tree of its
# own. The tree holds a copy of the project, with the grade's constraints in
# place of the release's, the grade's layout settings read after the
# release's, the grade's own stage scripts over the release's, and the RTL
# and bench of the release that the grade builds from. Files are copied only
# where their content differs, so make in the tree rebuilds what changed.
#
#   grade_tree.sh TREE CONSTRAINTS FLOW SOURCES
#     TREE         folder of the tree
#     CONSTRAINTS  the grade's constraint files
#     FLOW         the grade's settings.tcl and stage scripts
#     SOURCES      folder with the rtl/ and tb/ that the grade builds from
set -euo pipefail
cd "$(dirname "$0")/.."

tree=$1
constraints=$2
flow=$3
sources=$4

for path in "$constraints/func.sdc" "$flow/settings.tcl" "$sources/rtl" "$sources/tb"; do
    [ -e "$path" ] || { echo "grade_tree: $path is missing"; exit 1; }
done

mkdir -p "$tree"
stage=$(mktemp -d "${TMPDIR:-/tmp}/grade_tree.XXXXXX")
trap 'rm -rf "$stage"' EXIT

# Project copy
cp -a Makefile tools flow scripts model tests "$stage/"
mkdir -p "$stage/constraints"
cp -a constraints/*.sdc constraints/*.tcl "$stage/constraints/"
cp -a "$sources/rtl" "$sources/tb" "$stage/"

# Grade's constraints, settings and scripts
cp -a "$constraints"/* "$stage/constraints/"
for script in "$flow"/*.tcl; do
    [ "$(basename "$script")" = settings.tcl ] || cp -a "$script" "$stage/flow/"
done
rm -rf "$stage/flow/$(basename "$flow")"
cat "$flow/settings.tcl" >> "$stage/flow/config.tcl"

rsync -rlc --delete --exclude /build "$stage/" "$tree/"
echo "grade_tree: $tree holds the grade's sources"
