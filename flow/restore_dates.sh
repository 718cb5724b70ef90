#!/bin/bash
# Sets each tracked file's modification time to the time of the last commit
# that changed it. A new checkout dates every file at the moment it was laid
# down, which make reads as newer than any output in a kept build folder and
# so rebuilds every stage. With the commit times, a stage is rebuilt only
# when one of its inputs was committed after its output was written.
#
# Use it only right after a checkout, with no uncommitted changes: an edited
# file would be dated back to its last commit and its change missed. The
# script refuses to run on a tree with uncommitted changes to tracked files.
set -euo pipefail
cd "$(dirname "$0")/.."

if ! git diff --quiet HEAD --; then
  echo "restore_dates: tracked files have uncommitted changes; nothing done" >&2
  exit 1
fi

count=0
while IFS= read -r -d '' file; do
  stamp=$(git log -1 --format=%ct -- "$file")
  if [ -z "$stamp" ]; then
    echo "restore_dates: no commit found for $file" >&2
    exit 1
  fi
  touch -h -d "@$stamp" "$file"
  count=$((count + 1))
done < <(git ls-files -z)
echo "restore_dates: $count files dated to their last commits"
