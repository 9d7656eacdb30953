#!/bin/sh
# Usage: check_run.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# Builds one configuration of a model, runs it and checks that its result contains EXPECT.
set -e
build=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$build"
cp "$model" "$build/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant:\) [0-9]*;/\1 $value;/" "$build/$name.m"
    if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
        echo "FAIL $name: no constant $constant in $model"
        exit 1
    fi
done

${RUMUR:-rumur} --quiet --deadlock-detection stuck --threads "${THREADS:-4}" \
    --output "$build/$name.c" "$build/$name.m"
${CC:-gcc} ${CFLAGS:--std=c11 -O2 -mcx16} -o "$build/$name" "$build/$name.c" -lpthread

# A run that hits the time limit is a failure, never a pass.
status=0
timeout "${TIME_LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit"
    exit 1
fi

result=$(grep -m1 -E 'No error found|Assertion failed|invariant .* failed|deadlock|liveness property .* violated' "$build/$name.log" | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')
states=$(grep -m1 -E 'states, .* rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//')
case "$result" in
    *"$expect"*) echo "PASS $name: $result ($states)" ;;
    *) echo "FAIL $name: expected '$expect', got '${result:-no result}' ($states)"; exit 1 ;;
esac
