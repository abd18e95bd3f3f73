#!/usr/bin/env bash
# Source stamps

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 STAMP_DIR [SOURCE...]" >&2
  exit 2
fi

# Resolve the folder, which may lie behind a link to a folder not made yet
stamps=$(realpath -m -- "$1")
shift

# Keep the sources that exist
sources=()
for source in "$@"; do
  if [ -f "$source" ]; then
    sources+=("$source")
  else
    echo "stamps: no source $source" >&2
  fi
done
[ ${#sources[@]} -gt 0 ] || exit 0

# Hash every source in one call
mapfile -t hashes < <(sha256sum -- "${sources[@]}" | cut -c1-64)

created=0
for index in "${!sources[@]}"; do
  source=${sources[$index]}
  hash=${hashes[$index]}
  stamp=$stamps/$source.sha

  # Leave a stamp of the same content alone
  if [ -f "$stamp" ]; then
    read -r old < "$stamp" || old=
    [ "$old" != "$hash" ] || continue
    echo "stamps: $source changed" >&2
    echo "$hash" > "$stamp.$$"
    mv -f "$stamp.$$" "$stamp"
    continue
  fi

  # Date a new stamp like its source, so that outputs built before the stamps stay up to date
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp.$$"
  touch -r "$source" "$stamp.$$"
  mv -f "$stamp.$$" "$stamp"
  created=$((created + 1))
done

if [ $created -gt 0 ]; then
  echo "stamps: $created new in $stamps" >&2
fi
