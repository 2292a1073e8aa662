#!/usr/bin/env bash
set -euo pipefail

handoff=$1
shift

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)

{
  echo "commit $commit"
  if [ -z "$changes" ]; then
    echo "tree clean"
  else
    echo "tree modified"
    echo "$changes" | sed 's/^/  /'
  fi

  for layout in "$@"; do
    echo "layout $(sha256sum "$layout")"
  done

  for report in ${HANDOFF_REPORTS:?sign-off reports of the handed-off layouts}; do
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report")
    echo "signoff $verdict $report"
  done

  echo
  (cd "$handoff" && find wfq_slice wfq_top -type f | sort | xargs sha256sum)
} > "$handoff/manifest.new"
mv "$handoff/manifest.new" "$handoff/manifest.txt"
