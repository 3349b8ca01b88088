#!/bin/bash
# =============================================================================
# prove.sh  --  slice mutant 90 against the RTL, proved by ABC
# =============================================================================
# Usage, from the repository root: prove.sh OUT FROM TO
# The mutant is rtl/slice/irc_joint_load.sv with FROM replaced by TO on one
# line. Exit status: 0 proved, 1 counterexample, 2 no verdict.
set -euo pipefail

out=$1
from=$2
to=$3
here=tests/mutants/m90
python=${PYTHON:-python3}
mkdir -p "$out"

# Mutant, with FROM and TO taken literally
"$python" - "$from" "$to" rtl/slice/irc_joint_load.sv "$out/irc_joint_load_m90.sv" <<'PYTHON' || exit 2
import sys
old, new, source, target = sys.argv[1:]
lines = open(source).read().split("\n")
hits = [n for n, line in enumerate(lines) if old in line]
if len(hits) != 1:
    sys.exit("prove.sh: \"%s\" is on %d lines of %s, not one" % (old, len(hits), source))
lines[hits[0]] = lines[hits[0]].replace(old, new)
heads = [n for n, line in enumerate(lines) if line == "module irc_joint_load ("]
if len(heads) != 1:
    sys.exit("prove.sh: no line \"module irc_joint_load (\" in %s" % source)
lines[heads[0]] = "module irc_joint_load_m90 ("
open(target, "w").write("\n".join(lines))
PYTHON
diff rtl/slice/irc_joint_load.sv "$out/irc_joint_load_m90.sv" || true

# Model
yosys -q -l "$out/aig.log" -p "read_slang --top m90_miter --single-unit --ignore-timing \
  --ignore-assertions rtl/common/irc_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
  rtl/common/irc_clock_gate.sv rtl/slice/irc_xcov_array.sv rtl/slice/irc_pair_reader.sv \
  rtl/slice/irc_joint_load.sv $out/irc_joint_load_m90.sv $here/m90_context.sv \
  $here/m90_miter.sv; script $here/aig.ys; write_aiger -zinit -map $out/m90.map $out/m90.aig"
grep -q "^output 0 0 differ$" "$out/m90.map" && grep -q "^output 1 0 outside$" "$out/m90.map" || {
  echo "prove.sh: the AIG's outputs are not differ and outside"
  exit 2
}
cd "$out"

# No difference in the first 20 steps (10 clock cycles). This finds a plain
# fault quickly, before the correspondence below, which is slow on one.
yosys-abc -c "read_aiger m90.aig; strash; print_stats; cone -O 0; bmc3 -F 20" | tee bmc.log
if grep -q "was asserted in frame" bmc.log; then
  echo "prove.sh: counterexample"
  exit 1
fi
grep -q "No output asserted in 20 frames" bmc.log || exit 2

# The idle load sees only word 0, and no load runs past its last step
yosys-abc -c "read_aiger m90.aig; strash; cone -O 1; pdr" | tee invariant.log
grep -q "Property proved" invariant.log || exit 2

# Equivalence, with that invariant as a constraint
yosys-abc -c "read_aiger m90.aig; strash; scorr -c -N 1 -C 30000; print_stats; fold; print_stats; dprove" \
  | tee equivalence.log
grep -qE "^UNSATISFIABLE|Networks are equivalent" equivalence.log || exit 2
echo "prove.sh: mutant 90 proved equivalent"
