#!/usr/bin/env bash
# Give every tracked file the date at which its content was first seen here, so that a fresh
# checkout over a kept build/ folder makes again only what depends on changed content.
set -eu
cd "$(dirname "$0")/.."
ledger=build/.dates
mkdir -p "$ledger"
[ -d .git ] || exit 0

git ls-files -z | xargs -0 sha1sum | while read -r sum path; do
  [ -f "$path" ] || continue
  record="$ledger/$(printf '%s' "$path" | sha1sum | cut -c1-40)"
  if [ -f "$record" ] && [ "$(cut -d' ' -f1 "$record")" = "$sum" ]; then
    touch -m -d "@$(cut -d' ' -f2 "$record")" "$path"
  else
    echo "$sum $(stat -c %Y "$path")" > "$record"
  fi
done
