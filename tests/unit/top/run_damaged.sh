#!/bin/sh
# The top's lint and unit checks must fail on every damaged copy of the RTL
# in tests/cases: top_lint_*.patch for the lint, top_unit_*.patch for the
# unit checks.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/top
WORK=${BUILD:-$ROOT/build/top/unit_damaged}
status=0
found=0

for damage in "$ROOT"/tests/cases/top_lint_*.patch "$ROOT"/tests/cases/top_unit_*.patch; do
  [ -f "$damage" ] || continue
  found=$((found + 1))
  name=$(basename "$damage" .patch)
  copy=$WORK/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$ROOT/rtl" "$copy/rtl"

  if ! patch -s -d "$copy" -p1 < "$damage"; then
    echo "DAMAGE FAIL: $name does not apply"
    status=1
    continue
  fi

  # A damaged copy must fail on a finding, not on the build
  case $name in
    top_lint_*)
      RTL=$copy/rtl sh "$HERE/lint.sh" > "$copy/run.log" 2>&1
      grep -q "^%Warning" "$copy/run.log" && ! grep -q "^LINT PASS" "$copy/run.log"
      ;;
    *)
      RTL=$copy/rtl BUILD=$copy/build sh "$HERE/run.sh" > "$copy/run.log" 2>&1
      grep -q "^UNIT FAIL: [0-9]* errors" "$copy/run.log"
      ;;
  esac
  if [ $? -eq 0 ]; then
    echo "DAMAGE PASS: $name fails"
  else
    echo "DAMAGE FAIL: $name: $(tail -1 "$copy/run.log")"
    status=1
  fi
done

if [ "$found" -eq 0 ]; then
  echo "DAMAGE FAIL: no damaged cases"
  status=1
fi
exit $status
