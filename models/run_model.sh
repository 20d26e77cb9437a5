#!/bin/sh
# Build and run one Murphi model, or a mutant of it that must fail
set -u

name=$1
mutation=${2:-}
expected=${3:-}
build=build/model
threads=4
time_limit=300

if [ ! -f models/$name.m ]; then
  echo "$name: no such model" >&2
  exit 1
fi

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: rumur not found (Debian package rumur)" >&2
  exit 1
fi

mkdir -p $build
source=models/$name.m
tag=$name
if [ -n "$mutation" ]; then
  tag=$name.mutant
  sed -e "$mutation" $source > $build/$tag.m
  if cmp -s $source $build/$tag.m; then
    echo "$name: mutation '$mutation' matches nothing" >&2
    exit 1
  fi
  source=$build/$tag.m
fi

# Both models check progress themselves (liveness or a drain rule), and a
# cycle-level model always has a next state, so deadlock detection is off.
rumur --quiet --threads $threads --deadlock-detection off \
  --output $build/$tag.c $source || exit 1
cc -O2 -mcx16 -o $build/$tag $build/$tag.c -lpthread || exit 1

start=$(date +%s)
timeout $time_limit $build/$tag > $build/$tag.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $build/$tag.log | tail -n 1)
summary="$tag: ${states:-no} states in $seconds s, exit $status"

# A time-out or crash is a failure in both modes.
if [ $status -ne 0 ] && [ $status -ne 1 ]; then
  echo "$summary, did not finish (see $build/$tag.log)" >&2
  exit 1
fi

if [ -z "$mutation" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" $build/$tag.log; then
    echo "$summary, no error"
    exit 0
  fi
  grep -E "failed|violated|error" $build/$tag.log | grep -v "^[[:space:]]*thread" | head -n 5 >&2
  echo "$summary, FAILED (see $build/$tag.log)" >&2
  exit 1
fi

if [ $status -eq 1 ] && grep -qF "$expected" $build/$tag.log; then
  echo "$summary, fails as expected: $expected"
  exit 0
fi
echo "$summary, mutant not caught: $mutation" >&2
exit 1
