#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_equiv.sh : eqcheck of a mutated RTL against the original RTL
# ----------------------------------------------------------------------------
# [MACRO_LIB=L.lib] mutant_equiv.sh WORK TOP MODE RESET_CYCLES PATCH.py FILE..
#
# Proves a hand-made copy of a sign-off mutant equal to the original RTL with
# eqcheck. The golden is gatesyn's reference of the original sources, the
# candidate gatesyn's netlist of a copy that PATCH.py (given the copy's
# folder) mutates. MODE reset compares both designs from the end of a reset
# of RESET_CYCLES cycles with rst_n low. The macro's Liberty (MACRO_LIB,
# default the slice's memory) makes the macro a box in both. WORK must be a
# real folder: eqcheck runs there with its inputs one folder below. Only exit
# 0 of eqcheck is a proof; 1 is a difference and 2 no answer.

set -u
WORK=$1; TOP=$2; MODE=$3; CYCLES=$4; PATCH=$5; shift 5
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
MACRO_LIB=${MACRO_LIB:-$NLDM/fakeram_256x128.lib}
LIBS="$NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
      $NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
      $NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $MACRO_LIB"
LIB_ARGS=""
LIB_LIST=""
for lib in $LIBS; do
  LIB_ARGS="$LIB_ARGS --lib $lib"
  LIB_LIST="$LIB_LIST${LIB_LIST:+, }'$lib'"
done

mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd -P)
rm -rf "$WORK/in"
mkdir -p "$WORK/in/gold" "$WORK/in/cand"
for f in "$@"; do
  cp "$f" "$WORK/in/gold/"
  cp "$f" "$WORK/in/cand/"
done
python3 "$PATCH" "$WORK/in/cand" || exit 5
diff -r "$WORK/in/gold" "$WORK/in/cand" > "$WORK/in/mutation.diff"
[ -s "$WORK/in/mutation.diff" ] || { echo "mutant_equiv.sh: the patch changed nothing"; exit 5; }

gatesyn ref --top "$TOP" $LIB_ARGS -o "$WORK/in/gold.v" --findings "$WORK/in/gold.findings" \
  $(ls "$WORK/in/gold"/*.sv) > "$WORK/in/gold.log" 2>&1 || { echo "gatesyn ref failed"; exit 5; }
gatesyn --top "$TOP" $LIB_ARGS --threads 4 --same-polarity --stages "$WORK/in/stages" \
  -o "$WORK/in/cand.v" $(ls "$WORK/in/cand"/*.sv) > "$WORK/in/cand.log" 2>&1 \
  || { echo "gatesyn of the mutant failed"; exit 5; }

GOLDEN_X=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$WORK/in/gold.findings"; then
  GOLDEN_X=dont_care
fi

cat > "$WORK/job.yaml" <<EOF
input_paths:
  - ['$WORK/in/gold.v', '$WORK/in/gold.v.boxes']
  - ['$WORK/in/cand.v', '$WORK/in/gold.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$LIB_LIST]
mode: $MODE
golden_x: $GOLDEN_X
coarse_cells: true
clock: [clk]
reset: {rst_n: 0}
reset_cycles: $CYCLES
hints: ['$WORK/in/stages']
threads: 4
report_json: '$WORK/report.json'
log_file: '$WORK/eqcheck.log'
budget_wall_s: 1800
EOF

cd "$WORK"
eqcheck --config "$WORK/job.yaml"
RC=$?
echo "mutant_equiv.sh: eqcheck exit $RC ($( [ $RC -eq 0 ] && echo equivalent || echo 'not proved'))"
exit $RC
