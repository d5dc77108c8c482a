#!/usr/bin/env bash
# One tool session of the views, with its log

set -u
name=$1
log=$2
shift 2
mark=""
allowed=""
if [ "${1:-}" = "--check" ]; then
  mark=$2
  allowed=$3
  shift 3
fi
if [ "${1:-}" != "--" ]; then
  echo "$name: usage: session.sh NAME LOG [--check MARK ALLOWED] -- COMMAND..."
  exit 2
fi
shift
mkdir -p "$(dirname "$log")"

# Run the session
echo "$name: started, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 < /dev/null || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ]; then
  tail -n 15 "$log" | sed "s|^|$name: |"
  echo "$name: FAIL, the session ended with status $status after $elapsed s"
  exit 1
fi
if [ -z "$mark" ]; then
  echo "$name: done in $elapsed s"
  exit 0
fi

# Hold the log to the check
# The session must print "NAME: PASS", and no line after the one that holds MARK may be a warning or an error,
# or name an object that was not found, unless it matches the regular expression ALLOWED.
if ! grep -q -- "$mark" "$log"; then
  echo "$name: FAIL, the log never reaches '$mark'"
  exit 1
fi
faults=$(sed -n "/$mark/,\$p" "$log" | grep -Ei 'warning|error|not found' || true)
if [ -n "$allowed" ] && [ -n "$faults" ]; then
  faults=$(grep -Ev -- "$allowed" <<< "$faults" || true)
fi
grep "^$name: " "$log"
if [ -n "$faults" ]; then
  head -n 10 <<< "$faults" | sed "s|^|$name: |"
  echo "$name: FAIL, $(wc -l <<< "$faults") warnings or errors in the log"
  exit 1
fi
if ! grep -q "^$name: PASS" "$log"; then
  echo "$name: FAIL, the session did not pass"
  exit 1
fi
echo "$name: read back in $elapsed s"
