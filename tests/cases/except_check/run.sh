#!/bin/bash
# The except check must pass on the good pair and fail on each bad input.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0
expect() {
  local outcome=$1 name=$2
  shift 2
  if python3 "$root/scripts/except_check.py" "$@" >/dev/null 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result == "$outcome" ]]; then
    echo "PASS $name (${outcome}ed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (expected $outcome, got $result)"
    failed=$((failed + 1))
  fi
}
expect pass good "$here/good.toml" "$here/touched.txt"
expect fail untouched_net "$here/untouched_net.toml" "$here/touched.txt"
expect fail wide_pattern "$here/wide_pattern.toml" "$here/touched.txt"
expect fail no_frozen "$here/no_frozen.toml" "$here/touched.txt"
expect fail missing_touched "$here/good.toml" "$here/absent.txt"
echo "except check: $passed passed, $failed failed"
[[ $failed == 0 ]]
