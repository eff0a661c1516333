#!/bin/sh
# Writes release 1.1's RTL into the folder given, as rtl/ with release 1.3's
# eco/rtl_1_3.patch and then release 1.2's eco/rtl.patch taken back out,
# checks it against the release's hashes and prints the files.
set -eu
out=$1
hashes=$(pwd)/eco/base_rtl.sha256
mkdir -p "$(dirname "$out")"
work=$(mktemp -d "$out.XXXXXX")
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
for release_patch in eco/rtl_1_3.patch eco/rtl.patch; do
  patch --batch --quiet --reverse --strip=1 --directory="$work" --remove-empty-files --no-backup-if-mismatch \
    < "$release_patch" >&2
done
(cd "$work/rtl" && sha256sum --check --quiet --strict "$hashes" 2>/dev/null) || {
  (cd "$work/rtl" && sha256sum *.sv) | diff - "$hashes" >&2 || true
  echo "base RTL: rtl/ less eco/rtl_1_3.patch and eco/rtl.patch is not release 1.1's RTL" >&2
  exit 1
}
# Files whose content is unchanged keep their dates.
mkdir -p "$out"
for file in "$work"/rtl/*.sv; do
  cmp -s "$file" "$out/$(basename "$file")" || cp "$file" "$out/"
done
for file in "$out"/*.sv; do
  [ -e "$work/rtl/$(basename "$file")" ] || rm -f "$file"
done
ls "$out"/*.sv
