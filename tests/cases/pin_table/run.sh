#!/bin/bash
# The pin table check must pass on the good abstract and document and fail on each bad one with the expected fault.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/pin_table
scratch=$root/build/pin_table/tests
python=${PYTHON_EXE:-python3}
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME pass|fail FAULT MODE LEF DOC
expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$("$python" "$root/scripts/pin_table.py" "$@" 2>&1)
  status=$?
  echo "$output" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -qF -- "$fault" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status)"
    failed=$((failed + 1))
  fi
}

# same NAME FILE FILE, for a write that must leave the document as given
same() {
  if cmp -s "$2" "$3"; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    diff "$2" "$3" | sed "s/^/  /"
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# variants made here, each of which must differ from the file it comes from
derive() {
  local from=$1 to=$2
  shift 2
  sed "$@" "$from" >"$to"
  if cmp -s "$from" "$to"; then
    echo "FAIL $(basename "$to") is equal to $(basename "$from")"
    failed=$((failed + 1))
  fi
}
derive "$cases/good.rst" "$scratch/no_row.rst" '/^scan_in\[2\] /d'
derive "$cases/good.rst" "$scratch/two_rows.rst" 's/^scan_in\[1:0\]  /scan_in[2:0]  /'
derive "$cases/good.lef" "$scratch/mixed_layer.lef" '/^  PIN upd_tdata\[0\]$/,/^  END/s/LAYER M5/LAYER M3/'
derive "$cases/good.lef" "$scratch/polygon.lef" 's/^        RECT  24.3 0 24.324 0.096 ;$/        POLYGON 24.3 0 24.324 0 24.324 0.096 24.3 0.096 ;/'

# check
expect good pass "" --check "$cases/good.lef" "$cases/good.rst"
expect origin pass "" --check "$cases/origin.lef" "$cases/good.rst"
expect moved_pin fail "lk_rsp_tag[2] is at 13.088 um in the LEF, 11.1 in the table" \
  --check "$cases/moved_pin.lef" "$cases/good.rst"
expect other_layer fail "clk_upd: Layer is M5, and the LEF puts the pins on M7" \
  --check "$cases/other_layer.lef" "$cases/good.rst"
expect mixed_layer fail "upd_tdata[2:0]: the LEF puts the pins on M3 and M5, and a row has one layer" \
  --check "$scratch/mixed_layer.lef" "$cases/good.rst"
expect missing_pin fail "scan_out[2:0]: names scan_out[1], which the LEF lacks" \
  --check "$cases/missing_pin.lef" "$cases/good.rst"
expect unknown_port fail "lk_req_spare: names lk_req_spare, which the LEF lacks" \
  --check "$cases/good.lef" "$cases/unknown_port.rst"
expect wrong_dir fail "Dir is in, and the LEF gives 3 pins (lk_rsp_tag[0] to lk_rsp_tag[2]) direction OUTPUT" \
  --check "$cases/good.lef" "$cases/wrong_dir.rst"
expect no_row fail "pin scan_in[2] of the LEF is in no row" --check "$cases/good.lef" "$scratch/no_row.rst"
expect two_rows fail "pin scan_in[2] of the LEF is in the rows of lines 21, 24" \
  --check "$cases/good.lef" "$scratch/two_rows.rst"
expect polygon fail "cannot read in pin clk_core: POLYGON" --check "$scratch/polygon.lef" "$cases/good.rst"
expect no_lef fail "no LEF at" --check "$scratch/absent.lef" "$cases/good.rst"

# write
cp "$cases/good.rst" "$scratch/write_good.rst"
expect write_good pass "" --write "$cases/good.lef" "$scratch/write_good.rst"
same write_good_unchanged "$cases/good.rst" "$scratch/write_good.rst"
cp "$cases/good.rst" "$scratch/write_moved.rst"
expect write_moved pass "" --write "$cases/moved_pin.lef" "$scratch/write_moved.rst"
expect write_moved_check pass "" --check "$cases/moved_pin.lef" "$scratch/write_moved.rst"
sed 's/^\(lk_rsp_tag\[2:0\] .*\)11\.1$/\113.1/' "$cases/good.rst" >"$scratch/moved_expected.rst"
same write_moved_row "$scratch/moved_expected.rst" "$scratch/write_moved.rst"
cp "$cases/wrong_dir.rst" "$scratch/write_wrong_dir.rst"
expect write_wrong_dir fail "PIN TABLE NOT WRITTEN" --write "$cases/good.lef" "$scratch/write_wrong_dir.rst"
same write_wrong_dir_unchanged "$cases/wrong_dir.rst" "$scratch/write_wrong_dir.rst"
cp "$cases/good.rst" "$scratch/write_missing_pin.rst"
cp "$cases/good.rst" "$scratch/write_mixed_layer.rst"
expect write_mixed_layer fail "PIN TABLE NOT WRITTEN" --write "$scratch/mixed_layer.lef" "$scratch/write_mixed_layer.rst"
cp "$cases/good.rst" "$scratch/write_other_layer.rst"
expect write_other_layer pass "" --write "$cases/other_layer.lef" "$scratch/write_other_layer.rst"
expect write_other_layer_check pass "" --check "$cases/other_layer.lef" "$scratch/write_other_layer.rst"
expect write_missing_pin fail "names scan_out[1], which the LEF lacks" \
  --write "$cases/missing_pin.lef" "$scratch/write_missing_pin.rst"

echo "pin table: $passed passed, $failed failed"
[ $failed -eq 0 ]
