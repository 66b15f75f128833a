#!/bin/sh
# two 6 um lines 4 um apart over 60 um must fail, and pass at 6 um apart or over only 50 um
set -u
out=${1:-build/gds/tm2_cases}
python=${PYTHON_EXE:-python3}
here=$(dirname "$0")
mkdir -p "$out"
passed=0
failed=0

for case in "4 60 1" "6 60 0" "4 50 0"; do
  set -- $case
  name=tm2_pair_space$1_run$2
  "$python" "$here/tm2_pair.py" "$out/$name.gds" --space "$1" --length "$2" || exit 2
  "$python" "$here/../../tools/tm2_spacing.py" "$out/$name.gds"
  status=$?
  if [ "$status" -eq "$3" ]; then
    echo "$name: exit $status as expected"
    passed=$((passed + 1))
  else
    echo "$name: exit $status, expected $3"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
