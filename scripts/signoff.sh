#!/bin/bash
# Sign-off of the routed design in every variant, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff_logs
summary=build/signoff_logs/summary.txt
: > "$summary"

record() {
  printf '%-16s %-5s %s\n' "$1" "$2" "$3" | tee -a "$summary"
}

# Sign-off command
# A verdict other than PASS counts as a failure of make signoff; OPEN means that every failure is on the pending list.
signoff_variant() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  signoff run signoff/bluffton.toml "$@" ${SIGNOFF_ARGS:-} --out "build/signoff/$name" > "$log" 2>&1
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  # A run limited by --only ends PARTIAL, which passes when nothing of it failed.
  if [[ "$verdict" =~ ^SIGNOFF\ PASS ]] || [[ "$verdict" =~ ^SIGNOFF\ PARTIAL && ! "$verdict" =~ failed: ]]; then
    record "$name" pass "$verdict"
  else
    record "$name" fail "${verdict:-no verdict, see $log}"
  fi
}

own_check() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  if "$@" > "$log" 2>&1; then
    record "$name" pass ""
  else
    record "$name" fail "see $log"
  fi
}

results=build/flow/results/ihp-sg13g2/bluffton/base

# The functional and shift runs share the machine, eight and six jobs. SIGNOFF_ARGS=--record writes the figures
# to runs/signoff.csv.
signoff_variant bluffton-func -j 8 &
func_job=$!
signoff_variant bluffton-shift -D activity=shift -j 6 &
shift_job=$!
wait $func_job $shift_job
signoff_variant bluffton-bist -D activity=bist --only power,ir -j 4

# Own checks
own_check floorplan make floorplan-check
own_check layout make layout-check CHECK_SPEF=$results/6_final.spef
own_check scan_shift python3 scripts/scan_sim.py --threads 4 $results/6_final.v $results/1_2_yosys.v
own_check netlist_reset scripts/netlist_sim.sh reset $results/6_final.v
own_check netlist_bist scripts/netlist_sim.sh bist $results/6_final.v
own_check spi_reset_proof scripts/spi_reset_proof.sh $results/6_final.v

failed=$(awk '$2 != "pass"' "$summary" | wc -l)
echo "signoff: $failed of $(wc -l < "$summary") not passed"
[ "$failed" -eq 0 ]
