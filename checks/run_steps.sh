#!/bin/sh
# runs each make target given, goes on after a failure, and closes with a count
passed=0
failed=0
failures=""
for step in "$@"; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $step"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
