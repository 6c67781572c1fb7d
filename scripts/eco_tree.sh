#!/usr/bin/env bash
# Build each ECO revision's tree: the frozen files with its patches, ECO 2's on top of ECO 1's
set -euo pipefail
cd "$(dirname "$0")/.."

previous=.
for revision in pab_eco1 pab_eco2; do
  stage=build/$revision/stage
  tree=build/$revision/tree
  rm -rf "$stage"
  mkdir -p "$stage" "$tree"
  rsync -a --exclude /build --exclude /.git --exclude /eco "$previous/" "$stage/"
  for part in model rtl tb design; do
    patch_file=eco/$revision/$part.patch
    if [ ! -f "$patch_file" ]; then
      echo "eco tree: $patch_file is missing" >&2
      exit 1
    fi
    patch -p1 -s --no-backup-if-mismatch -d "$stage" < "$patch_file"
  done

  # Unchanged files keep their dates, so stages stamped on content are not redone
  rsync -a --checksum --delete --exclude /build "$stage/" "$tree/"
  rm -rf "$stage"
  previous=$tree
done
