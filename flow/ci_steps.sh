#!/bin/bash
# every step runs even after a failure, so one CI run reports all of them; the exit code is the verdict.
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
      tail -25 "build/ci/$name.log"
    } > "build/ci/$name.result"
  fi
  cat "build/ci/$name.result"
}

# the flow and the checks of the sources run side by side, on 4 and 11 cores: the mutant runs take longest
step place make --no-print-directory place FLOW_CORES=4 &
step bench signoff run signoff/chlorite_cse.toml -j 11 --only lock,design,bench,mutants,coverage --out build/signoff/bench &
wait
step lanes bash checks/lanes_check.sh
step early signoff run signoff/chlorite_cse.toml -j 8 --early build/flow/results/ihp-sg13g2/chlorite_cse/base/3_place.odb --out build/signoff/early
step floorplan make --no-print-directory check-floorplan
# the project's planted faults: each must fail the test that its [[fault]] entry names
step faults signoff run signoff/chlorite_cse.toml -j 4 --only faults --out build/signoff/faults

passed=$(grep -l '^PASS' build/ci/*.result | wc -l)
failed=$(grep -l '^FAIL' build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$passed" -eq 6 ] && [ "$failed" -eq 0 ]
