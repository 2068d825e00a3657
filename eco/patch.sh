#!/bin/sh
# ============================================================================
# patch.sh  ECO patches from the edited copies in eco/src
# ============================================================================
# Each edited copy is first merged with the present tree's file (three-way), so
# that changes made to the tree since the last patch are kept, and the patches are
# then the differences from the tree. The common base is the tree as the committed
# patches found it: the committed copies with those patches taken back, or for a
# copy not committed yet the commit named in eco/src/BASE. A conflict stops the
# script and leaves every file as it was; once the copy is merged by hand, --merged
# takes the copies as they are.
set -eu
cd "$(dirname "$0")/.."

base=$(cat eco/src/BASE)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Base: the tree under the committed patches
mkdir -p "$work/base_tree"
for part in rtl tb; do
  if git cat-file -e "HEAD:eco/cbr_part_$part.patch" 2>/dev/null; then
    for copy in $(git ls-tree -r --name-only HEAD "eco/src/$part" | sed 's#^eco/src/##'); do
      mkdir -p "$work/base_tree/$(dirname "$copy")"
      git show "HEAD:eco/src/$copy" > "$work/base_tree/$copy"
    done
    git show "HEAD:eco/cbr_part_$part.patch" | patch -R -p1 --fuzz=0 --batch --quiet -d "$work/base_tree"
  fi
done

# Merge
for copy in $(cd eco/src && find rtl tb -type f | sort); do
  if [ -f "$work/base_tree/$copy" ]; then
    cp "$work/base_tree/$copy" "$work/base"
  else
    git show "$base:$copy" > "$work/base"
  fi
  if [ "${1:-}" = "--merged" ]; then
    cp "eco/src/$copy" "$work/merged"
  elif ! git merge-file -p "eco/src/$copy" "$work/base" "$copy" > "$work/merged"; then
    echo "patch.sh: $copy conflicts with the tree; merge it by hand in eco/src/$copy" >&2
    exit 1
  fi
  mkdir -p "$work/merged_tree/$(dirname "$copy")"
  cp "$work/merged" "$work/merged_tree/$copy"
done

# Patches, one for the design and one for the testbench
for part in rtl tb; do
  patch_file=eco/cbr_part_$part.patch
  : > "$work/$part.patch"
  for copy in $(cd eco/src && find $part -type f | sort); do
    diff -u --label "a/$copy" --label "b/$copy" "$copy" "$work/merged_tree/$copy" >> "$work/$part.patch" || true
  done
  if [ ! -s "$work/$part.patch" ]; then
    echo "patch.sh: no change in $part" >&2
    exit 1
  fi
  cp "$work/$part.patch" "$patch_file"
  echo "patch.sh: $patch_file, $(grep -c '^[-+][^-+]' "$patch_file") changed lines"
done

# Copies take the merged files
for copy in $(cd eco/src && find rtl tb -type f | sort); do
  cp "$work/merged_tree/$copy" "eco/src/$copy"
done
