#!/bin/sh
# Murphi model run
#
# Usage: run_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that the variant must stop on.

set -eu

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-build}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

# fail plainly when the checker is missing
if ! command -v "${RUMUR:-rumur}" >/dev/null 2>&1; then
  echo "$name: FAIL, rumur not found (install the Debian package rumur)"
  exit 1
fi

# write the variant's constants into a copy of the model
source_file="$build/$name.m"
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: FAIL, constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

echo "$name: generating the verifier"
"${RUMUR:-rumur}" --quiet --threads "$threads" --deadlock-detection stuttering \
  --output "$build/$name.c" "$source_file"

echo "$name: compiling"
"${CC:-cc}" -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread

echo "$name: checking (limit ${limit} s)"
log="$build/$name.log"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, ${states:-state count missing}, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, see $log"
  grep -m 3 -i "error\|violated\|deadlock" "$log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q -- "$expect" "$log"; then
  echo "$name: FAILS AS EXPECTED ($expect), ${states:-state count missing}, ${seconds} s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $log"
grep -m 3 -i "error\|violated\|deadlock" "$log" || true
exit 1
