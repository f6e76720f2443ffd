#!/bin/sh
set -u
name=$1
model=$2
build=$3
expect=$4
shift 4

fail() {
    echo "FAIL $name: $*"
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur not found (apt-get install rumur)"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"

mkdir -p "$build"
cp "$model" "$build/$name.m" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$build/$name.m" || fail "no constant $constant in $model"
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --quiet --threads 2 --deadlock-detection stuck --colour off \
    -o "$build/$name.c" "$build/$name.m" || fail "rumur could not translate the model"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || fail "verifier does not compile"

# a run past ten minutes counts as a failure
start=$(date +%s)
timeout 600 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "no result within 600 s"
states=$(grep -E '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log" \
        || fail "error found, see $build/$name.log"
    echo "PASS $name: no error, $states (${seconds} s wall)"
else
    [ $status -ne 0 ] || fail "no error found, expected: $expect"

    # the two threads can reach either of several errors first, so EXPECT may list them, split by |
    found=
    IFS='|'
    for message in $expect; do
        [ -z "$found" ] && grep -qF "$message" "$build/$name.log" && found=$message
    done
    unset IFS
    [ -n "$found" ] || fail "wrong error, expected: $expect, see $build/$name.log"
    echo "PASS $name: counterexample \"$found\", $states (${seconds} s wall)"
fi
touch "$build/$name.ok"
