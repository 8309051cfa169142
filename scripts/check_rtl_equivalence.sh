#!/usr/bin/env bash
# Sequential equivalence of two RTL trees of one level, registers paired by name.
#   scripts/check_rtl_equivalence.sh LEVEL GOLD_DIR GATE_DIR WORK_DIR
# Each DIR holds rtl/ and designs/ as in the repository. Exits non-zero unless
# every paired cone is proved equal.
set -euo pipefail
level=$1 gold=$(realpath "$2") gate=$(realpath "$3") work=$4
mkdir -p "$work"
work=$(realpath "$work")
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Elaboration
for side in gold gate; do
    dir=${!side}
    files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$dir/designs/$level.json")
    (cd "$dir" && yosys -q -l "$work/$side.log" -p "read_liberty -lib $lib; read_slang --top $level --ignore-assertions $files; \
        setattr -unset init; hierarchy -check -top $level; proc; flatten; memory_collect; memory_map; opt_clean; \
        rename $level $side; write_rtlil $work/$side.il")
done

# Proof
# The clock gates are kit cells without a SAT model, so the registers behind
# them are cut points and every cone is proved by equiv_simple alone.
yosys -q -l "$work/proof.log" -p "read_liberty -lib $lib; read_rtlil $work/gold.il; read_rtlil $work/gate.il; \
    async2sync; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_status -assert"
grep -E "Of those cells" "$work/proof.log"
