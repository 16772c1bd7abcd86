#!/bin/bash
# usage: run.sh BUILD_DIR RUN_NAME MODEL_FILE "CONSTANT=VALUE ..." [EXPECTED_ERROR]
set -u
build=$1
name=$2
source=$3
settings=$4
expected=${5:-}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"
for setting in $settings; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: no constant $constant in $source" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$model" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -1 | cut -d' ' -f1)
found=$(grep -m1 -A2 "error trace for\|liveness property .* violated\|cover .* not hit" "$build/$name.log" \
        | grep -v "^\s*$\|error trace for" | head -1 | sed 's/^\s*//')

# a run past the limit is a failure, as is a run that finds what it should not
if [ "$status" -eq 124 ]; then
  result="FAIL (over ${limit} s)"
elif [ -z "$expected" ]; then
  [ "$status" -eq 0 ] && result="pass" || result="FAIL ($found)"
elif [ "$status" -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
  result="counterexample as expected"
else
  result="FAIL (expected: $expected; got: ${found:-no error})"
fi

printf "%-22s %10s states %5s s  %s\n" "$name" "${states:-?}" "$seconds" "$result" | tee -a "$build/summary.txt"
case "$result" in
  FAIL*) exit 1 ;;
esac
