#!/bin/bash
# =============================================================================
# prove.sh  --  slice mutant 95 against the RTL, proved by ABC
# =============================================================================
# Usage, from the repository root: prove.sh OUT FROM TO
# The mutant is rtl/slice/irc_slice.sv with FROM replaced by TO on one line.
set -euo pipefail

out=$1
from=$2
to=$3
here=tests/mutants/m95
python=${PYTHON:-python3}
mkdir -p "$out"

# Mutant
sed "s/$from/$to/" rtl/slice/irc_slice.sv > "$out/mutated.sv"
changed=$(diff rtl/slice/irc_slice.sv "$out/mutated.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "prove.sh: \"$from\" changes $changed lines of rtl/slice/irc_slice.sv, not one"
  exit 1
fi
sed 's/^module irc_slice$/module irc_slice_m95/' "$out/mutated.sv" > "$out/irc_slice_mutant.sv"
if ! grep -q '^module irc_slice_m95$' "$out/irc_slice_mutant.sv"; then
  echo "prove.sh: no line \"module irc_slice\" in rtl/slice/irc_slice.sv"
  exit 1
fi
diff rtl/slice/irc_slice.sv "$out/irc_slice_mutant.sv" || true

# Miter
yosys -q -l "$out/read.log" -p "read_slang --top m95_miter --single-unit rtl/common/irc_pkg.sv \
  rtl/common/irc_clock_gate.sv rtl/slice/irc_aligner.sv rtl/slice/irc_slice.sv $out/irc_slice_mutant.sv \
  $here/boxes.sv $here/m95_miter.sv; script $here/read.ys; write_json $out/pre.json"

# Clock gates and reduction
"$python" $here/gates_as_enables.py "$out/pre.json" "$out/enables.json" m95_miter
yosys -q -l "$out/unmap.log" -p "read_json $out/enables.json; script $here/unmap.ys; write_json $out/unmapped.json"
"$python" $here/share_state.py "$out/unmapped.json" "$out/shared.json"
yosys -q -l "$out/aig.log" -p "read_json $out/shared.json; script $here/aig.ys; write_aiger -zinit $out/m95_shared.aig"

# Base case in cycles 0 to 3, then the inductive step
cd "$out"
yosys-abc -c "read_aiger m95_shared.aig; strash; print_stats; bmc3 -F 4; ind -F 2"
