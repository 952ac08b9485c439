#!/usr/bin/env bash
# One probe run: write the row groups of one lane count and seed, simulate them
# under the probe bench and measure them. Arguments: check, kind, run folder,
# lane count, seed. PYTHON, PROBE_DIR, PROBE_TIMEOUT, PROBE_CLK_NS and
# PROBE_GEN_ARGS come from the environment.
set -u
check=$1 kind=$2 folder=$3 lanes=$4 seed=$5
run=$folder/lanes${lanes}_seed${seed}

if ! $PYTHON model/gen_probes.py $kind $run --lanes $lanes --seed $seed $PROBE_GEN_ARGS > $run.gen.log 2>&1; then
  tail -n 5 $run.gen.log
  echo "${check}_probe: FAIL, the row groups were not written" > $run.log
elif timeout $PROBE_TIMEOUT $PROBE_DIR/lanes$lanes/obj/probe_bench +test=cases +cases=$run \
    +count=$(ls $run/case_*.cfg.hex | wc -l) +period_ns=$PROBE_CLK_NS > $run.sim.log 2>&1; then
  $PYTHON scripts/probe_timing.py $check $run $run.sim.log > $run.log
else
  tail -n 5 $run.sim.log
  echo "${check}_probe: FAIL, the simulation did not finish" > $run.log
fi
echo "$run: $(tail -n 1 $run.log)"
