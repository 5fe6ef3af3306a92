#!/usr/bin/env bash
set -uo pipefail

commit=$1
candidate=$(realpath "$2")
work=$(realpath -m "$3")
threads=${4:-4}
scan_outputs=${5:-out_data}

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
TCLSH=${TCLSH:-tclsh}
tools=$(realpath "$(dirname "$0")/..")
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

prove() {
  EQCHECK=$EQCHECK "$tools/eqcheck/run_job.sh" "$work/$1" "$1"
}

# OLD SOURCES
rm -rf "$work"
mkdir -p "$work/source" "$work/reference"
git -C "$tools/.." archive "$commit" rtl design.json constraints | tar -x -C "$work/source" || exit 5

# OLD NETLIST
# The checker takes no hints while an x of the golden may take any value, and the old RTL has
# such x. So the old RTL is first proved against its own netlist, and that netlist, which has
# settled every x, is the golden of the hinted job. Today's synthesis script builds it.
(cd "$work/source" && "$GATESYN" "$tools/synth.tcl" "$work/synth" "$threads") > "$work/synth.log" 2>&1 || {
  tail -20 "$work/synth.log"
  exit 5
}

# OLD REFERENCE
libraries=()
for lib in sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib; do
  libraries+=(--lib "$KIT/$lib")
done
removed=()
for port in $scan_outputs; do
  removed+=(--remove-port "$port")
done
(cd "$work/source" && "$GATESYN" ref --top cpmd_chip "${libraries[@]}" "${removed[@]}" \
  --findings "$work/reference/cpmd_chip.v.findings" -o "$work/reference/cpmd_chip.v" \
  rtl/lib/*.sv rtl/mem/*.sv rtl/*.sv) > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  exit 5
}

# OLD RTL AGAINST THE OLD NETLIST
"$TCLSH" "$tools/eqcheck/prepare.tcl" "$work/synth/cpmd_chip.v" "$work/reference/cpmd_chip.v" \
  "$work/synthesis" "$threads" || exit 5
prove synthesis
first=$?

# OLD NETLIST AGAINST THE NEW NETLIST
"$TCLSH" "$tools/eqcheck/prepare_release.tcl" "$work/synth/cpmd_chip.v" "$candidate" "$work/release" \
  "$threads" "$scan_outputs" || exit 5
prove release
second=$?

if [ $first -ne 0 ]; then
  exit $first
fi
exit $second
