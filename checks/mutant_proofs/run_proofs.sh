#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh  --  proofs of the lost-reset mutant survivors
# ============================================================================
# usage: checks/mutant_proofs/run_proofs.sh [WORK_FOLDER]
set -uo pipefail

work=${1:-build/mutant_proofs}
prove=${MUTANT_PROOF_CMD:-tools/mutant_proof.sh}
failures=0

# unit, mutant, wrapper, expected exit (0 equal, 1 different)
cases=(
    "azdec_phasor_rom phasor_cosine_magnitude - 0"
    "azdec_phasor_rom phasor_cosine           - 1"
    "azdec_psum       psum_done_marks         - 1"
    "azdec_psum_tail  psum_done_marks         checks/mutant_proofs/azdec_psum_tail.v 0"
    "azdec_psum_tail  psum_done_valid         checks/mutant_proofs/azdec_psum_tail.v 1"
)

for entry in "${cases[@]}"; do
    read -r unit mutant wrapper expected <<< "$entry"
    extra=()
    [[ $wrapper != - ]] && extra=("$wrapper")

    echo "== $unit with $mutant (expected exit $expected)"
    status=0
    $prove "$unit" "$mutant" "$work/${unit}_$mutant" "${extra[@]}" || status=$?
    if [[ $status -ne $expected ]]; then
        echo "FAIL $unit $mutant: exit $status, expected $expected"
        failures=$((failures + 1))
    else
        echo "ok   $unit $mutant: exit $status"
    fi
done

echo "$((${#cases[@]} - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]
