#!/bin/bash
# =============================================================================
# prove.sh  --  top mutant 99 against the RTL, proved by k-induction
# =============================================================================
# Usage, from the repository root: prove.sh OUT FROM TO [NUM_CMUL]
# The mutant is rtl/slice/irc_ldl_engine.sv with FROM replaced by TO on one
# line. Both engines are built with NUM_CMUL multipliers (1 if not given).
# Exit status: 0 proved, 1 counterexample, 2 no verdict.
set -euo pipefail

out=$1
from=$2
to=$3
num_cmul=${4:-1}
here=$PWD/tests/mutants/m99
rtl=$PWD/rtl
python=${PYTHON:-python3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Mutant, with FROM and TO taken literally
"$python" - "$from" "$to" rtl/slice/irc_ldl_engine.sv "$out/irc_ldl_engine_m99.sv" <<'PYTHON' || exit 2
import sys
old, new, source, target = sys.argv[1:]
lines = open(source).read().split("\n")
hits = [n for n, line in enumerate(lines) if old in line]
if len(hits) != 1:
    sys.exit("prove.sh: \"%s\" is on %d lines of %s, not one" % (old, len(hits), source))
lines[hits[0]] = lines[hits[0]].replace(old, new)
heads = [n for n, line in enumerate(lines) if line == "module irc_ldl_engine #("]
if len(heads) != 1:
    sys.exit("prove.sh: no line \"module irc_ldl_engine #(\" in %s" % source)
lines[heads[0]] = "module irc_ldl_engine_m99 #("
open(target, "w").write("\n".join(lines))
PYTHON
diff rtl/slice/irc_ldl_engine.sv "$out/irc_ldl_engine_m99.sv" || true

# Phase tables of the microcode
"$python" $here/gen_live.py rtl/slice/irc_ldl_sched_pkg.sv "$out/m99_live_pkg.sv" "$num_cmul" || exit 2

# The free outputs are cut to $anyseq before opt_clean, which ties
# undriven nets to x, and setundef -zero would then hold them at 0. Each
# copy has two per multiplier and four in the reciprocal.
free=$((2 * (2 * num_cmul + 4)))

# Both engines from all-zero registers, one-step induction
cat > "$out/m99.sby" <<SBY
[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --top m99_miter --single-unit --ignore-timing irc_pkg.sv irc_ldl_sched_pkg.sv m99_live_pkg.sv cmul_free.sv recip_free.sv irc_matrix_store.sv irc_ldl_engine.sv irc_ldl_engine_m99.sv m99_miter.sv
hierarchy -top m99_miter
proc
flatten
select -assert-count $free w:*_free
cutpoint w:*_free
select -assert-count $free t:\$anyseq
memory -nordff
opt_clean
setundef -init -zero
setundef -undriven -anyseq
setundef -anyseq

[files]
$rtl/common/irc_pkg.sv
$rtl/slice/irc_ldl_sched_pkg.sv
$out/m99_live_pkg.sv
$here/cmul_free.sv
$here/recip_free.sv
$rtl/slice/irc_matrix_store.sv
$rtl/slice/irc_ldl_engine.sv
$out/irc_ldl_engine_m99.sv
$here/m99_miter.sv
SBY
cd "$out"
sby -f m99.sby > sby.log 2>&1 || true
grep -v "Treating undriven" sby.log | grep -E "summary|DONE"
if grep -q "DONE (PASS" sby.log; then
  echo "prove.sh: mutant 99 proved equivalent with NUM_CMUL = $num_cmul"
  exit 0
fi
if grep -q "DONE (FAIL" sby.log; then
  echo "prove.sh: counterexample"
  exit 1
fi
exit 2
