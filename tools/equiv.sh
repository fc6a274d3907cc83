#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove a cci netlist equal to the RTL
# ============================================================================
# usage: equiv.sh NETLIST STAGES WORK
set -euo pipefail

netlist=$(realpath "$1")
netlist_name=$1
stages=$(realpath "$2")
work=$(realpath -m "$3")
started=$SECONDS

rm -rf "$work"
mkdir -p "$work/in" "$work/out"

libraries=()
for lib in $SLOW_LIB $SRAM_SLOW_LIBS; do
  libraries+=("$(realpath "$lib")")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
reference_options=()
for lib in "${libraries[@]}"; do
  reference_options+=(--lib "$lib")
done
for port in $EQUIV_HIDDEN_PORTS; do
  reference_options+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${reference_options[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# ----------------------------------------------------------------------------
# Candidate and job
# ----------------------------------------------------------------------------
setup_options=()
for port in $EQUIV_HIDDEN_PORTS; do
  setup_options+=(--hide-port "$port")
done
for rule in $EQUIV_TIE_OPEN; do
  setup_options+=(--tie-open "$rule")
done
for lib in "${libraries[@]}"; do
  setup_options+=(--lib "$lib")
done
for clock in $EQUIV_CLOCKS; do
  setup_options+=(--clock "$clock")
done
for constant in $EQUIV_CONSTANTS; do
  setup_options+=(--constant "$constant")
done
python3 tools/equiv_setup.py --netlist "$netlist" --work "$work" \
  --template tools/equiv_job.yaml --top "$TOP" --hints "$stages" \
  --threads "$EQUIV_THREADS" --budget "$EQUIV_BUDGET" "${setup_options[@]}" \
  | tee "$work/out/setup.txt"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real work folder with its inputs in in/. The outer time-out catches a
# run that overshoots its own budget.
cd "$work"
status=0
timeout --kill-after=30 $((EQUIV_BUDGET + 60)) eqcheck --config job.yaml \
  > out/eqcheck.out 2>&1 || status=$?
elapsed=$((SECONDS - started))

verdict=$(grep -o 'Verdict: .*' out/eqcheck.out | tail -n 1 || true)
{
  printf '%-10s %s\n' netlist "$netlist_name"
  printf '%-10s %s\n' exit    "$status"
  printf '%-10s %s s\n' time  "$elapsed"
  printf '%-10s %s\n' verdict "${verdict:-none, see out/eqcheck.out}"
} | tee out/equiv.rpt
exit "$status"
