#!/usr/bin/env bash
# ==========================================================================
# check_fold_in.sh : rtl/ against release 1.3's patched RTL
# ==========================================================================

set -euo pipefail

release=${1:?usage: check_fold_in.sh COMMIT}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Release 1.3's RTL is its rtl/ with its eco/rtl.patch applied
git -C "$root" archive "$release" rtl eco/rtl.patch | tar -x -C "$work"
patch -p1 -d "$work" --forward --no-backup-if-mismatch -s < "$work/eco/rtl.patch"

released=$(cd "$work/rtl" && ls | sort)
current=$(cd "$root/rtl" && ls | sort)
if [ "$released" != "$current" ]; then
  echo "FOLD-IN FAIL: file lists differ"
  diff <(echo "$released") <(echo "$current") || true
  exit 1
fi

failed=0
for name in $released; do
  if cmp -s "$work/rtl/$name" "$root/rtl/$name"; then
    echo "equal      rtl/$name"
  else
    echo "different  rtl/$name"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FOLD-IN FAIL: rtl/ differs from release $release"
  exit 1
fi
echo "FOLD-IN PASS: rtl/ equals release $release byte for byte"
