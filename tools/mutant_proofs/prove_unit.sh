#!/bin/bash
# Proves one mutated unit equal to its RTL after reset, with eqcheck on gatesyn's netlist of
# the mutant, and sees the same proof fail on a faulty copy. The settings come from make.
set -u
: "${PROOF_DIR:?}" "${PROOF_TOP:?}" "${PROOF_RESET:?}" "${PROOF_UNIT:?}" "${PROOF_COPIES:?}"
: "${PROOF_BEFORE?}" "${PROOF_WRAPPER:?}" "${PROOF_LIBS:?}" "${PROOF_DONT_USE?}" "${PROOF_THREADS:?}"
: "${PROOF_RUN?}"

unit_name=$(basename "$PROOF_UNIT")
lib_options=""
liberty=""
for library in $PROOF_LIBS; do
    resolved=$(realpath -e "$library") || exit 1
    lib_options="$lib_options --lib $resolved"
    liberty="$liberty'$resolved', "
done
liberty=${liberty%, }

rm -rf "$PROOF_DIR"
mkdir -p "$PROOF_DIR"/after_reset/inputs "$PROOF_DIR"/netlist/inputs "$PROOF_DIR"/faulty/inputs

# REFERENCES
# The original unit for the proof after reset and the faulty run, and the mutant for its own
# netlist.
reference() {
    $PROOF_RUN gatesyn ref --top "$PROOF_TOP" $lib_options -o "$1" --findings "${1%.v}.findings" \
        $PROOF_BEFORE "$2" "$PROOF_WRAPPER" > "${1%.v}.log" 2>&1 \
        || { echo "reference of $2 failed, log in ${1%.v}.log"; exit 1; }
}
reference "$PROOF_DIR"/after_reset/inputs/golden.v "$PROOF_UNIT"
cp "$PROOF_DIR"/after_reset/inputs/golden.v* "$PROOF_DIR"/faulty/inputs/
reference "$PROOF_DIR"/netlist/inputs/golden.v "$PROOF_COPIES/mutant/$unit_name"

# NETLISTS
netlist() {
    $PROOF_RUN gatesyn tools/mutant_proofs/synth_unit.tcl -top "$PROOF_TOP" \
        -files "$PROOF_BEFORE $2 $PROOF_WRAPPER" -libs "$PROOF_LIBS" -dont_use "$PROOF_DONT_USE" \
        -out "$1" -threads "$PROOF_THREADS" > "${1%.v}.log" 2>&1 \
        || { echo "synthesis of $2 failed, log in ${1%.v}.log"; exit 1; }
}
netlist "$PROOF_DIR"/after_reset/inputs/candidate.v "$PROOF_COPIES/mutant/$unit_name"
cp "$PROOF_DIR"/after_reset/inputs/candidate.v "$PROOF_DIR"/netlist/inputs/
netlist "$PROOF_DIR"/faulty/inputs/candidate.v "$PROOF_COPIES/faulty/$unit_name"

# JOBS
job() {
    sed -e "s|@TOP@|$PROOF_TOP|g" -e "s|@RESET@|$PROOF_RESET|" -e "s|@THREADS@|$PROOF_THREADS|" \
        -e "s|@LIBERTY@|$liberty|" "tools/mutant_proofs/$1.yaml" > "$PROOF_DIR/$2/job.yaml"
}
job after_reset after_reset
job netlist netlist
job after_reset faulty

# PROOFS
# eqcheck refuses a path through a symbolic link, so it runs in the resolved folder. Exit 0 is
# a proof, 1 a difference with a trace, and 2 no answer.
check() {
    (cd "$(realpath -e "$PROOF_DIR/$1")" && $PROOF_RUN eqcheck --config job.yaml) > "$PROOF_DIR/$1/proof.log" 2>&1
    status=$?
    verdict=$(grep -h "Verdict:" "$PROOF_DIR/$1/proof.log" | sed 's/^.*\] //')
    echo "$1: ${verdict:-no verdict, exit $status}"
    [ "$status" -eq "$2" ] || { echo "$1: exit $status where $2 was expected"; return 1; }
}
failed=0
check after_reset 0 || failed=1
check netlist 0 || failed=1
check faulty 1 || failed=1
exit $failed
