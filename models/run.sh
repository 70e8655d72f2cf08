#!/bin/sh
# Usage: models/run.sh MODEL [SWITCH...]
# Each SWITCH is set true. A run with a BREAK_ switch has a rule broken and must
# fail, any other run must pass.
set -u

model=$1
shift
switches="$*"
broken=
case " $switches" in *" BREAK_"*) broken=yes ;; esac
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD:-$root/build}/models
mkdir -p "$out" || exit 2

if ! command -v rumur >/dev/null 2>&1; then
  echo "$model: rumur not found (apt package rumur)" >&2
  exit 2
fi

# SET THE SWITCHES
name=$model
source=$root/models/$model.m
for switch in $switches; do
  name=$name-$switch
  sed "s/^\( *$switch *\): false;/\1: true;/" "$source" > "$out/$name.m"
  if ! grep -q "^ *$switch *: true;" "$out/$name.m"; then
    echo "$name: no switch $switch in models/$model.m" >&2
    exit 2
  fi
  source=$out/$name.m
done

# GENERATE AND COMPILE
# The pipeline steps a clock that is always enabled, so a deadlock there is a
# state whose every cycle leaves it unchanged.
deadlock=stuck
[ "$model" = pipeline ] && deadlock=stuttering

# One thread with a broken rule of the link, so that its trace is the shortest and
# repeats. Other runs take MODEL_THREADS threads (3 unless set, 0 for every core),
# because on one thread the search for the pipeline's old-entry case runs past five
# minutes.
threads=${MODEL_THREADS:-3}
[ -n "$broken" ] && [ "$model" = link ] && threads=1
rumur --quiet --colour off --pack-state off --deadlock-detection $deadlock --threads $threads \
  --set-capacity 2000000000 --output "$out/$name.c" "$source" || exit 2
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 2

# CHECK
limit=${MODEL_TIME_LIMIT:-300}
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tr -s ' \t' ' ')
finding=$(grep -m1 -E "Assertion failed|Invariant .* failed|deadlock" "$out/$name.log" | tr -s ' \t' ' ')

if [ "$status" -eq 124 ] || [ -z "$summary" ]; then
  echo "$name: FAIL, did not finish within $limit s (log $out/$name.log)"
  exit 1
fi

if [ -z "$broken" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass,$summary"
    exit 0
  fi
  echo "$name: FAIL,$finding;$summary (log $out/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && [ -n "$finding" ]; then
  echo "$name: caught as expected,$finding;$summary"
  exit 0
fi
echo "$name: FAIL, the broken rule went unnoticed;$summary"
exit 1
