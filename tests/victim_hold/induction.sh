#!/bin/bash
# ----------------------------------------------------------------------------
# induction.sh  Induction step of the victim flag property, with its lemmas
# ----------------------------------------------------------------------------
#
# Arguments: run folder (with property.il from model.tcl), depth, time
# limit in seconds. Runs Yosys's SAT induction step alone (no base case) at
# the given depth on the check's assertions. When the step fails, the
# counterexample (an unreachable state, or the way to a real failure)
# names the check's vectors that it sets in its last cycle: the lemma or
# property to strengthen next. A step that holds is no proof by itself:
# the base case is not run here.

set -u

run_dir=$1
depth=$2
limit=$3
report=$(cd "$(dirname "$0")" && pwd)/trace_report.py

cd "$run_dir" || exit 2
rm -f induction.log induction.vcd vectors.txt
shows=""
for vector in $(grep -E '^ *wire .*u_victim_hold_check\.bad_[a-z_]*$' property.il | awk '{print substr($NF, 2)}' | sort -u); do
  shows="$shows -show $vector"
done
if [ -z "$shows" ]; then
  echo "VICTIM HOLD INDUCTION FAIL: no bad_* vector in $run_dir/property.il"
  exit 1
fi

start=$(date +%s)
timeout "$limit" yosys -q -l induction.log -p "read_rtlil property.il; hierarchy -top property; flatten; opt_clean; \
  sat -tempinduct -tempinduct-inductonly -prove trigger 0 -maxsteps $depth $shows -dump_vcd induction.vcd property" \
  > induction.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if grep -q 'Induction step proven' induction.log; then
  echo "VICTIM HOLD INDUCTION step holds at depth $depth after $seconds s (base case not run here; $run_dir/induction.log)"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "VICTIM HOLD INDUCTION FAIL: time-out after $limit s at depth $depth"
  exit 1
fi
if ! grep -q 'Induction step failed' induction.log || [ ! -s induction.vcd ]; then
  echo "VICTIM HOLD INDUCTION FAIL: no verdict after $seconds s: $(grep -m1 ERROR induction.out induction.log || tail -n1 induction.log)"
  exit 1
fi
python3 "$report" induction.vcd > vectors.txt 2>&1
echo "VICTIM HOLD INDUCTION FAIL: the step fails at depth $depth after $seconds s; its counterexample sets $(paste -sd ';' vectors.txt) ($run_dir/induction.vcd)"
exit 1
