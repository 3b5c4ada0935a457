#!/bin/sh
# Usage: stage_hash.sh SECTION PREVIOUS_STAMP [FILE...]
# Prints the hash of a stage's inputs: the previous stage's stamp, the lines
# of flow/config.mk in SECTION or in no stage's section, and the files.
section=$1
previous=$2
shift 2
for file in "$@"; do
  [ -f "$file" ] || { echo "stage_hash.sh: $file is missing" >&2; exit 1; }
done
{
  cat "$previous" 2>/dev/null
  awk -v want="$section" '
    /^# [A-Z ]+$/ { heading = substr($0, 3) }
    heading !~ /^(SYNTHESIS|FLOORPLAN|PLACEMENT|CLOCK TREE|ROUTING|REPAIR|FINISHING)$/ || heading == want
  ' flow/config.mk
  for file in "$@"; do
    printf '%s\n' "$file"
    cat "$file"
  done
} | sha256sum | cut -c1-16
