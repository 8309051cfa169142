#!/usr/bin/env bash
# The equivalence check must fail on a tile whose westward chain term reads
# the eastward input. Run from the repository root: tests/cases/equivalence_bad.sh WORK_DIR
set -euo pipefail
work=$(realpath -m "$1")
rm -rf "$work" && mkdir -p "$work/good" "$work/bad"
cp -r rtl designs "$work/good/"
cp -r rtl designs "$work/bad/"
sed -i 's/(z_bus_early\[1\] \&\& z_bus_in\[1\]\[b\])/(z_bus_early[1] \&\& z_bus_in[0][b])/' "$work/bad/rtl/qrd_tile.sv"
if cmp -s rtl/qrd_tile.sv "$work/bad/rtl/qrd_tile.sv"; then
    echo "equivalence_bad: the damage did not apply"; exit 1
fi
if scripts/check_rtl_equivalence.sh qrd_tile "$work/good" "$work/bad" "$work/proof"; then
    echo "equivalence_bad: the check passed a damaged tile"; exit 1
fi
echo "equivalence_bad: the check failed on the damaged tile, as it must"
