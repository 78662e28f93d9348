#!/bin/bash
# ----------------------------------------------------------------------------
# prove.sh  Proof and counterexample search on the miter
# ----------------------------------------------------------------------------

set -u

run_dir=$1
run_name=$2
limit=$3
report=$(cd "$(dirname "$0")" && pwd)/trace_report.py

cd "$run_dir" || exit 2
rm -f prove.aiw search.aiw trace.aiw trace.yw trace.vcd differences.txt
start=$(date +%s)

# ----------------------------------------------------------------------------
# Engines, one thread each
# ----------------------------------------------------------------------------

# dprove proves: signal correspondence by induction, then PDR. bmc3 only
# searches for a counterexample, deeper than the short BMC inside dprove.
timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $limit; write_cex -a prove.aiw" \
  > prove.log 2>&1 &
prover=$!
timeout "$limit" yosys-abc -c "read_aiger miter.aig; bmc3 -v -T $limit; write_cex -a search.aiw" \
  > search.log 2>&1 &
searcher=$!

verdict=""
while [ -z "$verdict" ]; do
  sleep 2
  prover_done=0
  searcher_done=0
  kill -0 "$prover" 2> /dev/null || prover_done=1
  kill -0 "$searcher" 2> /dev/null || searcher_done=1

  if [ $prover_done -eq 1 ] && grep -q '^Networks are equivalent' prove.log; then
    verdict=equivalent
    engine="ABC dprove"
  elif [ $prover_done -eq 1 ] && grep -q '^Networks are not equivalent' prove.log && [ -s prove.aiw ]; then
    verdict=counterexample
    engine="ABC dprove"
    cp prove.aiw trace.aiw
  elif [ $searcher_done -eq 1 ] && grep -q 'was asserted in frame' search.log && [ -s search.aiw ]; then
    verdict=counterexample
    engine="ABC bmc3"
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

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

case $verdict in
  equivalent)
    echo "MITER PASS $run_name: Rev B equals Rev A at every port and SRAM pin, proved by $engine in $seconds s ($run_dir/prove.log)"
    exit 0
    ;;
  open)
    if [ $prover_status -eq 124 ]; then
      echo "MITER FAIL $run_name: time-out after $limit s, neither proof nor counterexample ($run_dir/prove.log)"
    else
      echo "MITER FAIL $run_name: undecided after $seconds s: $(grep -m1 '^Networks are' prove.log || tail -n1 prove.log) ($run_dir/prove.log)"
    fi
    exit 1
    ;;
esac

# Counterexample: AIGER witness to a trace of the miter with both copies' ports
if ! yosys-witness aiw2yw trace.aiw miter.ywmap trace.yw > witness.log 2>&1 \
  || ! yosys -q -l sim.log -p "read_rtlil model.il; sim -r trace.yw -scope miter -vcd trace.vcd" > /dev/null 2>&1 \
  || ! python3 "$report" trace.vcd > differences.txt 2> report.log; then
  echo "MITER FAIL $run_name: counterexample from $engine after $seconds s, but no trace: $(cat witness.log sim.log report.log 2> /dev/null | grep -m1 -i error)"
  exit 1
fi
echo "MITER FAIL $run_name: counterexample from $engine after $seconds s, $(head -n1 differences.txt); trace $run_dir/trace.vcd"
exit 1
