#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/checks/formal}
rm -rf "$out"
mkdir -p "$out"

start=$(date +%s)
timeout 600 sby -f tests/formal/sym_reset.sby --prefix "$out/sym_reset" > "$out/sym_reset.log" 2>&1
echo "sby exit $? after $(( $(date +%s) - start )) s, log in $out/sym_reset.log"

# the proof must pass, and fail where one-cycle resets are allowed
failed=0
for expected in proof:PASS cover:PASS short_reset:FAIL; do
  task=${expected%%:*}
  want=${expected#*:}
  got=$(cut -d' ' -f1 "$out/sym_reset_$task/status" 2>/dev/null)
  log="$out/sym_reset_$task/logfile.txt"
  detail=$(grep -hE 'summary: +(successful proof|failed assertion)' "$log" 2>/dev/null | sed -E 's/.*summary: *//' | head -1)
  [ "$task" = cover ] && detail="$(grep -c 'Reached cover' "$log" 2>/dev/null) of 2 covers reached"
  if [ "$got" = "$want" ]; then
    echo "PASS sym_reset $task: $want as expected ($detail)"
  else
    echo "FAIL sym_reset $task: ${got:-no status}, expected $want"
    failed=1
  fi
done
exit $failed
