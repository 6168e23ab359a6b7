#!/bin/bash
# Proofs on the envelope build. Each proof must pass, and each run on a weakened
# input must fail at the named assertion; anything else, an undecided proof
# included, fails the script.
set -u
cd "$(dirname "$0")/../.."

out=build/formal
mkdir -p $out
status=0

# task, sby file, then the status it must end with
run_task() {
  local task=$1 file=$2 want=$3 got
  rm -rf $out/$task
  sby -f -d $out/$task tests/formal/$file $task > $out/$task.log 2>&1
  got=$(cat $out/$task/status 2>/dev/null | cut -d' ' -f1)
  grep -E "summary: (engine|counterexample|  failed|  reached)|Property proved" $out/$task.log | sed 's/^SBY *[0-9:]* //' | head -6
  echo "$task: ${got:-no status}, $(grep -o 'Elapsed clock time.*' $out/$task.log | tail -1)"
  if [ "$got" != "$want" ]; then
    echo "$task: FAIL, expected $want"
    status=1
    return 1
  fi
}

# a failure at an assertion whose line matches pattern
failed_at() {
  local task=$1 file=$2 pattern=$3 line found=0
  for line in $(grep -o "failed assertion .* at $file:[0-9]*" $out/$task.log | sed 's/.*://'); do
    sed -n "${line}p" tests/formal/$file | grep -q -E -- "$pattern" && found=1
  done
  if [ $found -eq 0 ]; then
    echo "$task: FAIL, no failure at an assertion like '$pattern' in $file"
    status=1
  fi
}

echo "a hold never finds the spare beside a free slot, in kampar_engine"
run_task branch engine.sby PASS
run_task branch_reach engine.sby PASS

echo "the same with a free pixel stream, which must fail"
run_task free_stream engine.sby FAIL && failed_at free_stream build_checks.sv "assert \\(hold_rule\\);"

echo "stale divider results against the same results suppressed"
run_task drop drop.sby PASS
run_task drop_reach drop.sby PASS

echo "the same with results suppressed on any cycle, which must fail"
run_task spurious drop.sby FAIL && failed_at spurious drop_miter.sv "assert \\([a-z_]+\\[0\\] == [a-z_]+\\[1\\]\\);"

echo "free slots scrambled in orientation, column distance and boundary"
run_task free_slot free_slot.sby PASS
run_task free_slot_reach free_slot.sby PASS

echo "the same with the lowest filled slot scrambled too, which must fail"
run_task lowest_slot free_slot.sby FAIL && failed_at lowest_slot free_slot_miter.sv "assert \\(u_scrambled\\.next_[a-z]+\\[k\\] == u_reference\\.next_[a-z]+\\[k\\]\\);"

if [ $status -eq 0 ]; then
  echo "prove-engine: PASS (and fails as expected on every weakened input)"
else
  echo "prove-engine: FAIL"
fi
exit $status
