#!/bin/sh
# run.sh name model expect deadlock [message]
# expect is pass, or fail when the run must end in the given error message
set -u
name=$1
model=$2
expect=$3
deadlock=$4
message=${5:-}
out=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}
threads=${RUMUR_THREADS:-4}
log=$out/$name.log

command -v rumur > /dev/null || { echo "$name: rumur not found"; exit 1; }
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$model" \
  || { echo "$name: rumur failed"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: cc failed"; exit 1; }

start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log")
line="$name: exit $status, ${states:-no} states, $seconds s"

if [ "$status" -eq 124 ]; then
  echo "$line, over the limit of $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$line, no state count in $log"
  exit 1
fi
case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "$line, passed"
      exit 0
    fi
    echo "$line, failed, see $log"
    exit 1
    ;;
  fail)
    if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qF "$message" "$log"; then
      echo "$line, failed as expected ($message)"
      exit 0
    fi
    echo "$line, did not fail with \"$message\", see $log"
    exit 1
    ;;
esac
echo "$name: unknown expectation $expect"
exit 1
