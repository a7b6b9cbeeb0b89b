#!/bin/bash
# Usage: check.sh MODEL DEADLOCK_MODE pass|MESSAGE [CONSTANT=VALUE ...]
# Expecting "pass", the model must explore fully without error. Expecting a
# message, the checker must stop on an error whose text contains it.
set -u

model=$1
deadlock=$2
expect=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
limit=${MURPHI_LIMIT:-300}

# variant name and source
name=$model
for setting in "$@"; do
  name="${name}_$(echo "$setting" | tr 'A-Z=' 'a-z_')"
done
work=$root/build/murphi/$name
mkdir -p "$work" || { echo "$name: FAIL, cannot create $work"; exit 1; }
cp "$root/model/murphi/$model.m" "$work/$name.m" || { echo "$name: FAIL, no model $model.m"; exit 1; }

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: .*;" "$work/$name.m" || { echo "$name: FAIL, no constant $constant"; exit 1; }
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$work/$name.m"
done

# generate and compile
command -v rumur >/dev/null || { echo "$name: FAIL, rumur not installed"; exit 1; }
rumur --quiet --threads 2 --deadlock-detection "$deadlock" --output "$work/$name.c" "$work/$name.m" \
  || { echo "$name: FAIL, rumur rejected the model"; exit 1; }
gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
  || { echo "$name: FAIL, verifier does not compile"; exit 1; }

# run
start=$(date +%s%N)
timeout $limit "$work/$name" > "$work/$name.log" 2>&1
status=$?
wall_ms=$(( ($(date +%s%N) - start) / 1000000 ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s"
  exit 1
fi

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$summary" ]; then
  echo "$name: FAIL, no state count in $work/$name.log (exit $status)"
  exit 1
fi
states=$(echo "$summary" | awk '{print $1}')
rules=$(echo "$summary" | awk '{print $3}')
line="$states states, $rules rules fired, wall $((wall_ms / 1000)).$(( (wall_ms % 1000) / 100 )) s"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "$name: pass, $line"
    exit 0
  fi
  echo "$name: FAIL, $line"
  grep -A2 'error trace for the error' "$work/$name.log" | tail -1
  exit 1
fi

if [ $status -ne 0 ] && grep -q 'error trace for the error' "$work/$name.log" \
   && grep -qF "$expect" "$work/$name.log"; then
  echo "$name: counterexample found ($expect), $line"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", exit $status, $line"
exit 1
