#!/usr/bin/env bash
# Test of flow/spef_merge.py: two named nets take the estimate in the
# extraction's units, the third keeps its extraction, and a named net with
# no estimate fails the merge.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
merge="$here/../../../flow/spef_merge.py"
out="$(mktemp -d)"
trap 'rm -rf "$out"' EXIT
python3 "$merge" "$here/extracted.spef" "$here/estimated.spef" "$here/names.txt" "$out/merged.spef"
fail=0
check() { if grep -qF -- "$1" "$out/merged.spef"; then echo "PASS  has: $1"; else echo "FAIL  missing: $1"; fail=1; fi; }
check_not() { if grep -qF -- "$1" "$out/merged.spef"; then echo "FAIL  still has: $1"; fail=1; else echo "PASS  dropped: $1"; fi; }
check '*D_NET *1 0.001'
check '1 *1:1 0.001'
check_not '*D_NET *2 0.002'
check '*D_NET old\[3\] 0.003'
check '1 old\[3\]:0 0.003'
check '1 old\[3\]:0 u1:A 50'
check '*D_NET new_net 0.004'
check '1 new_net:0 u2:Y 500'
check_not '*D_NET keep_net 0.009'
if python3 "$merge" "$here/extracted.spef" "$here/estimated.spef" "$here/names_bad.txt" "$out/bad.spef" 2>"$out/err"; then
  echo "FAIL  a named net without estimate was merged"; fail=1
else
  echo "PASS  bad input refused: $(cat "$out/err")"
fi
exit $fail
