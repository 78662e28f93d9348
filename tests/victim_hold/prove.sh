#!/bin/bash
# ----------------------------------------------------------------------------
# prove.sh  Proof and counterexample search on the victim flag property
# ----------------------------------------------------------------------------
#
# Arguments: run folder (with property.aig), run name, time limit in seconds.
# ABC's pdr proves or refutes the property; bmc3 searches for a
# counterexample alongside it, one thread each. A time-out or an engine that
# ends without a verdict is a failure, never a pass.

set -u

run_dir=$1
run_name=$2
limit=$3
report=$(cd "$(dirname "$0")" && pwd)/trace_report.py

cd "$run_dir" || exit 2
rm -f prove.aiw search.aiw trace.aiw trace.yw trace.vcd vectors.txt verdict.txt
start=$(date +%s)

timeout "$limit" yosys-abc -c "read_aiger property.aig; print_stats; pdr -v -T $limit; write_cex -a prove.aiw" \
  > prove.log 2>&1 &
prover=$!
timeout "$limit" yosys-abc -c "read_aiger property.aig; bmc3 -v -T $limit; write_cex -a search.aiw" \
  > search.log 2>&1 &
searcher=$!

verdict=""
while [ -z "$verdict" ]; do
  sleep 2
  prover_done=0
  searcher_done=0
  kill -0 "$prover" 2> /dev/null || prover_done=1
  kill -0 "$searcher" 2> /dev/null || searcher_done=1

  if [ $prover_done -eq 1 ] && grep -q '^Property proved' prove.log; then
    verdict=proved
    engine="ABC pdr"
  elif [ $prover_done -eq 1 ] && grep -q 'was asserted in frame' prove.log && [ -s prove.aiw ]; then
    verdict=counterexample
    engine="ABC pdr"
    frame=$(grep -o 'was asserted in frame [0-9]*' prove.log | grep -o '[0-9]*$')
    cp prove.aiw trace.aiw
  elif [ $searcher_done -eq 1 ] && grep -q 'was asserted in frame' search.log && [ -s search.aiw ]; then
    verdict=counterexample
    engine="ABC bmc3"
    frame=$(grep -o 'was asserted in frame [0-9]*' search.log | grep -o '[0-9]*$')
    cp search.aiw trace.aiw
  elif [ $prover_done -eq 1 ] && [ $searcher_done -eq 1 ]; then
    verdict=open
  fi
done

kill "$prover" "$searcher" 2> /dev/null
wait "$prover"
prover_status=$?
wait "$searcher"
seconds=$(( $(date +%s) - start ))
echo "$verdict $seconds" > verdict.txt

case $verdict in
  proved)
    echo "VICTIM HOLD PASS $run_name: no read of the victim flag meets a scrub's set hold, proved by $engine in $seconds s ($run_dir/prove.log)"
    exit 0
    ;;
  counterexample)
    # The trace names the check's vectors that the counterexample sets: the
    # property's (bad_end, bad_match) or a lemma's
    if ! yosys-witness aiw2yw trace.aiw property.ywmap trace.yw > witness.log 2>&1 \
      || ! yosys -q -l sim.log -p "read_rtlil property.il; sim -r trace.yw -scope property -vcd trace.vcd" > /dev/null 2>&1 \
      || ! python3 "$report" trace.vcd > vectors.txt 2> report.log; then
      echo "VICTIM HOLD FAIL $run_name: counterexample from $engine after $seconds s, cycle $frame, but no trace: $(cat witness.log sim.log report.log vectors.txt 2> /dev/null | grep -m1 -i 'error\|no bad')"
      exit 1
    fi
    echo "VICTIM HOLD FAIL $run_name: counterexample from $engine after $seconds s, cycle $frame: $(paste -sd ';' vectors.txt) ($run_dir/trace.vcd)"
    exit 1
    ;;
  *)
    if [ $prover_status -eq 124 ]; then
      echo "VICTIM HOLD FAIL $run_name: time-out after $limit s, neither proof nor counterexample ($run_dir/prove.log)"
    else
      echo "VICTIM HOLD FAIL $run_name: undecided after $seconds s: $(tail -n1 prove.log) ($run_dir/prove.log)"
    fi
    exit 1
    ;;
esac
