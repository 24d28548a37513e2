#!/usr/bin/env bash
# Release 1.2 patch and release 1.0 checksums, and the check of a rebuilt release 1.0
#
#   bash eco/release_patch.sh write COMMIT
#   bash eco/release_patch.sh verify FOLDER [LIST]
set -euo pipefail
export LC_ALL=C
caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

patch_file=eco/release-1.2.patch
sums_file=eco/release-1.0.sha256
release_dirs=(rtl tb model tests constraints doc/spec doc/model.rst design.json runs/signoff.csv)

fail() {
  echo "$*" >&2
  exit 1
}

# paths named by the diff lines of a patch, first component dropped
patch_paths() {
  awk '/^diff /{ path = $NF; sub(/^[^\/]*\//, "", path); print path }' "$1" | sort -u
}

# Release 1.0's files are those of COMMIT. The release paths are every path
# of the current patch and every file under the release folders that differs
# between COMMIT and the checkout.
write() {
  local commit
  commit=$(git rev-parse --verify -q "$1^{commit}") || fail "release-patch: commit $1 is not in this clone"

  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT

  mkdir "$work/base"
  git archive "$commit" | tar -x -C "$work/base"
  git ls-files | sort > "$work/tracked"
  { patch_paths "$patch_file"
    git diff --no-renames --name-only "$commit" -- "${release_dirs[@]}"
  } | sort -u > "$work/paths"

  # one diff per path, /dev/null for a side that lacks it
  : > "$work/diff"
  local path old new old_label new_label status
  while read -r path; do
    old=$work/base/$path
    old_label=a/$path
    new=$path
    new_label=b/$path
    [ -f "$old" ] || { old=/dev/null; old_label=/dev/null; }
    if [ ! -f "$new" ] || ! grep -qxF -- "$path" "$work/tracked"; then
      new=/dev/null
      new_label=/dev/null
    fi
    status=0
    diff -u --label "$old_label" --label "$new_label" "$old" "$new" > "$work/one" || status=$?
    [ $status -le 1 ] || fail "release-patch: diff failed on $path"
    [ $status -eq 1 ] || continue
    grep -q '^Binary files ' "$work/one" && fail "release-patch: $path is binary, which the patch cannot carry"
    { echo "diff -u a/$path b/$path"; cat "$work/one"; } >> "$work/diff"
  done < "$work/paths"

  # Every release 1.0 file under the release folders is listed, not only the
  # changed ones, so that a later edit in the tree that the patch misses
  # fails the check instead of entering release 1.0.
  { git ls-tree -r --name-only "$commit" -- "${release_dirs[@]}"
    while read -r path; do
      if [ -f "$work/base/$path" ]; then echo "$path"; fi
    done < "$work/paths"
  } | sort -u > "$work/listed"
  (cd "$work/base" && xargs -a "$work/listed" -d '\n' sha256sum --) > "$work/sums"

  { cat <<EOF
Release 1.2 of rupert_trg against release 1.0: the trigger holdoff
(HOLDOFF_LO, HOLDOFF_HI and HOLDOFF_COUNT) of release 1.1, and the repairs of
the TEMPLATE_LEN limit and of the core's wait after a core reset. The tree
holds release 1.2, and make
release-1.0-source applies this patch in reverse to a copy of the checkout in
build/release-1.0/source, then checks the copy against eco/release-1.0.sha256.
Generated with that list by make release-patch from release 1.0 at commit
$commit. Do not edit it by hand.

EOF
    cat "$work/diff"
  } > "$work/patch"

  # the new patch, reversed on the release paths, must give release 1.0 back
  mkdir "$work/check"
  while read -r path; do
    if [ -f "$path" ] && grep -qxF -- "$path" "$work/tracked"; then
      cp --parents -t "$work/check" -- "$path"
    fi
  done < "$work/paths"
  git ls-files -z -- "${release_dirs[@]}" | xargs -0 -r cp --parents -t "$work/check" --
  patch -d "$work/check" -R -p1 -s -f --fuzz=0 --no-backup-if-mismatch < "$work/patch" \
    || fail "release-patch: the new patch does not reverse on the tree"
  check "$work/check" "$work/sums" "$work/patch" || fail "release-patch: the reversed tree is not release 1.0; nothing written"

  mv "$work/patch" "$patch_file"
  mv "$work/sums" "$sums_file"
  echo "release-patch: $patch_file ($(grep -c '^diff ' "$patch_file") files) and $sums_file ($(wc -l < "$sums_file") files) from $commit"
}

# FOLDER must hold exactly the files of LIST under the release folders and
# the patch's paths, with their checksums.
check() {
  local folder=$1 list=$2 patch=$3
  local expected present problems=0
  expected=$(awk '{ print $2 }' "$list" | sort -u)
  present=$(cd "$folder" && {
    find "${release_dirs[@]}" -type f 2>/dev/null || true
    patch_paths "$patch" | while read -r path; do
      if [ -e "$path" ]; then echo "$path"; fi
    done
  } | sort -u)

  local path
  while read -r path; do
    [ -n "$path" ] || continue
    echo "not in release 1.0: $path"
    problems=$((problems + 1))
  done < <(comm -13 <(echo "$expected") <(echo "$present"))
  while read -r path; do
    [ -n "$path" ] || continue
    echo "missing: $path"
    problems=$((problems + 1))
  done < <(comm -23 <(echo "$expected") <(echo "$present"))

  local output
  if ! output=$(cd "$folder" && sha256sum --check --strict --quiet "$list" 2>&1); then
    echo "$output" | grep -v '^sha256sum: WARNING' | sed 's/^/checksum: /'
    problems=$((problems + 1))
  fi
  [ $problems -eq 0 ]
}

verify() {
  local folder=$1 list=${2:-$root/$sums_file}
  case $folder in /*) ;; *) folder=$caller/$folder ;; esac
  case $list in /*) ;; *) list=$caller/$list ;; esac
  [ -d "$folder" ] || fail "release-1.0-source: no folder $folder"
  [ -s "$list" ] || fail "release-1.0-source: no checksum list $list"
  if check "$folder" "$list" "$root/$patch_file"; then
    echo "release-1.0-source: $(wc -l < "$list") files of $folder match $(basename "$list")"
  else
    fail "release-1.0-source: $folder is not release 1.0 by $(basename "$list")"
  fi
}

case ${1:-} in
  write) [ $# -eq 2 ] || fail "usage: $0 write COMMIT"; write "$2" ;;
  verify) [ $# -ge 2 ] || fail "usage: $0 verify FOLDER [LIST]"; verify "$2" "${3:-}" ;;
  *) fail "usage: $0 write COMMIT | verify FOLDER [LIST]" ;;
esac
