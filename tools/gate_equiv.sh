#!/bin/bash
# ==============================================================================
# gate_equiv.sh
# Clock gate cases in the equivalence checker
# ==============================================================================

# Usage: tools/gate_equiv.sh CASE WORK, with CASE one of store_drain,
# bad_store_drain, unit_drain, unit_timer or open_timer. WORK must be a real
# folder, not a path through the build link. The exit code is the checker's.

set -euo pipefail

name=$1
work=$2/$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-2}
budget=${EQUIV_BUDGET_S:-600}

rm -rf "$work"
mkdir -p "$work/src" "$work/in"
cd "$work"

# ------------------------------------------------------------------------------
# RTL copies
# ------------------------------------------------------------------------------

# The unit's clk_gated port becomes a wire, and the text given is put in
# after the port list to drive it.
drive_gated_clock() {
    perl -0pe 's/\n  input  logic\s+clk_gated,//; s/(\n\);\n)/$1\n'"$2"'\n/' "$rtl/$1.sv"
}

unit_gate() {
    printf '  cqc_clock_gate u_gate_unit (\\n    .clk       (clk),\\n    .enable    (%s),\\n    .scan_en   (1\x27b0),\\n    .gated_clk (%s)\\n  );' "$1" "$2"
}

cat > src/open_gate.sv <<'EOF'
module cqc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
EOF

ring_line="assign ring_enable = reset | close_valid | burst_valid | record_valid | (address_count != 3'd0);"
drain_enable="active | reset | write_valid | line_valid | close_valid | grant_valid | record_valid"
srams="$rtl/cqc_sram_data.sv $rtl/cqc_sram_slot_addr.sv $rtl/cqc_sram_tag.sv $rtl/cqc_sram_static.sv $rtl/cqc_sram_dynamic.sv"
case $name in
    store_drain|bad_store_drain|unit_drain)
        top=cqc_drain
        drive_gated_clock cqc_drain '  logic clk_gated;\n  assign clk_gated = clk;' > src/golden.sv
        golden="$rtl/cqc_pkg.sv src/golden.sv src/open_gate.sv $srams"
        if [ "$name" = unit_drain ]; then
            drive_gated_clock cqc_drain "  logic clk_gated;\n\n$(unit_gate "$drain_enable" clk_gated)" > src/candidate.sv
        else
            cp src/golden.sv src/candidate.sv
        fi
        if [ "$name" = bad_store_drain ]; then
            grep -qF "$ring_line" src/candidate.sv
            sed -i 's/ | record_valid | (address_count/ | (address_count/' src/candidate.sv
        fi
        candidate="$rtl/cqc_pkg.sv src/candidate.sv $rtl/cqc_clock_gate.sv $srams"
        constants="constants: {scan_en: 0, test_mode: 0}"
        ;;
    unit_timer|open_timer)
        top=cqc_timer
        # The expiry search stays behind the unit gate in the golden, as in the
        # gating proof. open_timer clocks it too, and must differ.
        drive_gated_clock cqc_timer "  logic clk_gated;\n  logic clk_scan;\n\n$(unit_gate active clk_scan)\n\n  assign clk_gated = clk;" \
            | perl -0pe 's/(always_ff \@\(posedge )clk_gated(\) begin\n    if \(reset\) begin\n      scan_group)/$1clk_scan$2/' \
            > src/golden.sv
        grep -q "posedge clk_scan" src/golden.sv
        if [ "$name" = open_timer ]; then
            sed -i 's/posedge clk_scan/posedge clk_gated/' src/golden.sv
        fi
        drive_gated_clock cqc_timer "  logic clk_gated;\n\n$(unit_gate active clk_gated)" > src/candidate.sv
        golden="$rtl/cqc_pkg.sv src/golden.sv $rtl/cqc_clock_gate.sv"
        candidate="$rtl/cqc_pkg.sv src/candidate.sv $rtl/cqc_clock_gate.sv"
        constants=""
        ;;
    *)
        echo "gate_equiv: no case $name" >&2
        exit 4
        ;;
esac

# ------------------------------------------------------------------------------
# Reference of the open copy, netlist of the gated copy
# ------------------------------------------------------------------------------

macros="fakeram7_64x28 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256"
lib_files="$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
for group in SIMPLE AO OA; do
    lib_files+=" $libs/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz"
done
for macro in $macros; do
    lib_files+=" $libs/$macro.lib"
done
lib_flags=$(printf -- '--lib %s ' $lib_files)

gatesyn ref --top $top $lib_flags -o in/golden.v --findings in/golden.v.findings $golden > ref.log 2>&1
gatesyn --top $top $lib_flags --same-polarity --registers keep --provable --threads "$threads" \
    --stages in/stages -o in/candidate.v $candidate > synth.log 2>&1

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Mode replace from one cycle of reset: every power-up of the gated netlist
# must act as some power-up of the open copy. The rings and tables that no
# reset sets show on the outputs, so modes reset and twoway, which let the two
# sides power up apart, report differences there.
liberty=$(printf "'%s', " $lib_files)
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
reset: {reset: 1}
reset_cycles: 1
coarse_cells: true
clock_gates: as_enables
clock: ['clk']
$constants
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.log | sed 's/^.*\] //' | cut -c1-200
exit $status
