#!/bin/bash
# ----------------------------------------------------------------------------
# patch_source.sh
# Applies a fault patch to a built source copy
# ----------------------------------------------------------------------------

# tests/faults/patch_source.sh SOURCE PATCH, from the repository root. The
# copy's stamp is left alone, so that make runs the damaged source as built.

set -euo pipefail

source_dir=$1
fault=$(realpath "$2")
test -e "$source_dir/applied" || { echo "$source_dir is not built"; exit 1; }
patch -d "$source_dir" -p1 --no-backup-if-mismatch < "$fault"
