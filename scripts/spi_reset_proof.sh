#!/bin/bash
# Proof that a netlist's spi_shift_rst_n equals rst_n while test_mode is high: spi_reset_proof.sh NETLIST [TEST_MODE]
# The shift and capture constraints leave the recovery from spi_cs_n through that net untimed on the strength of it.
# Registers, clock gates, pads and SRAMs are cut out, so their outputs are free and the proof holds for any state.
# TEST_MODE 0 must give a counterexample, since spi_cs_n then holds the SPI shift logic in reset.
set -euo pipefail
netlist=$(realpath "$1")
test_mode=${2:-1}
libraries=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
for file in "$netlist" "$libraries/sg13g2_stdcell_typ_1p20V_25C.lib" "$libraries/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  "$sram_library"; do
  test -f "$file" || { echo "spi_reset_proof: missing $file" >&2; exit 2; }
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/proof.ys" <<EOF
read_liberty -ignore_miss_func $libraries/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libraries/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $sram_library
read_verilog $netlist
hierarchy -top bluffton_chip
flatten
opt_clean

# Free register, latch and macro outputs
delete t:\$_DFF_* t:\$_DFFE_* t:\$_SDFF_* t:\$_SDFFE_* t:\$_SDFFCE_* t:\$_DFFSR_* t:\$_DFFSRE_* t:\$_ALDFF_* t:\$_DLATCH_*
delete t:sg13g2_* t:RM_IHPSG13_* t:bondpad*
select -assert-none t:* t:\$* %d

select -assert-count 1 w:rst_n_core
select -assert-count 1 w:test_mode_core
select -assert-count 1 w:spi_cs_n_core
select -assert-count 1 w:u_core.spi_shift_rst_n
sat -set test_mode_core $test_mode -prove u_core.spi_shift_rst_n rst_n_core -verify
EOF
if yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1; then
  grep -q 'SAT proof finished - no model found: SUCCESS' "$work/proof.log" || { echo "spi_reset_proof: no proof result" >&2; exit 2; }
  echo "spi_shift_rst_n equals rst_n with test_mode $test_mode: proved"
  exit 0
fi
if grep -q 'SAT proof finished - model found: FAIL' "$work/proof.log"; then
  echo "spi_shift_rst_n differs from rst_n with test_mode $test_mode: counterexample"
  sed -n '/Signal Name/,/^$/p' "$work/proof.log"
  exit 1
fi
tail -20 "$work/proof.log" >&2
echo "spi_reset_proof: yosys stopped before a result" >&2
exit 2
