#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove a cci netlist equal to the RTL
# ============================================================================
# usage: equiv.sh NETLIST SYNTH_NETLIST STAGES WORK
set -euo pipefail

# A failure ahead of the proofs ends with 5, never with the 1 of a difference.
trap 'exit 5' ERR

netlist=$(realpath -e "$1")
netlist_name=$1
synth_netlist=$(realpath -e "$2")
stages=$(realpath -e "$3")
work=$(realpath -m "$4")

rm -rf "$work"
mkdir -p "$work/reference" "$work/out"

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
# The reference names array bits as synthesis does (read_rtl -arrays registers).
gatesyn ref --top "$TOP" --names flat "${reference_options[@]}" \
  --findings "$work/reference/ref.findings" -o "$work/reference/ref.v" $RTL_FILES

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# The RTL is proved against the synthesized netlist with the stages of that
# run, and the synthesized netlist against the layout's with the registers
# paired. Layout repair rebuilds cones of logic that the stages do not know,
# which left whole sums undecided in a single RTL-to-layout proof.
setup_options=(--template tools/equiv_job.yaml --top "$TOP"
               --threads "$EQUIV_THREADS" --budget "$EQUIV_BUDGET")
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

python3 tools/equiv_setup.py "${setup_options[@]}" --work "$work/synthesis" \
  --reference "$work/reference/ref.v" --candidate "$synth_netlist" --hints "$stages" \
  | tee "$work/out/setup_synthesis.txt"
python3 tools/equiv_setup.py "${setup_options[@]}" --work "$work/layout" \
  --golden "$synth_netlist" --candidate "$netlist" \
  | tee "$work/out/setup_layout.txt"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in its real folder with its inputs in in/. The outer time-out
# catches a run that overshoots its own budget.
statuses=()
rows=()

prove() {
  local step=$1
  local started=$SECONDS
  local status=0
  (cd "$work/$step" && timeout --kill-after=30 $((EQUIV_BUDGET + 60)) \
     eqcheck --config job.yaml > out/eqcheck.out 2>&1) || status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$work/$step/out/eqcheck.out" | tail -n 1 || true)
  statuses+=("$status")
  rows+=("$(printf '%-10s %-5s %5s s  %s' "$step" "$status" $((SECONDS - started)) \
            "${verdict:-none, see $step/out/eqcheck.out}")")
}

prove synthesis
prove layout

# Only a run where every step ends in 0 passes. Not equivalent (1) is given
# only when no step failed to run or to decide.
result=0
for status in "${statuses[@]}"; do
  if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    result=$status
    break
  fi
  if [ "$status" -eq 1 ]; then
    result=1
  fi
done

{
  printf '%-10s %s\n' netlist "$netlist_name"
  printf '%-10s %s\n\n' exit "$result"
  printf '%-10s %-5s %7s  %s\n' step exit time verdict
  printf '%s\n' "${rows[@]}"
} | tee "$work/out/equiv.rpt"
exit "$result"
