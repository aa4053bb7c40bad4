#!/bin/sh
# ============================================================================
# top_select_go.sh : collector against mutant 109 of its write-out start
# ============================================================================

# Usage: top_select_go.sh RTL FOLDER MODE DEPTH
# Compares minv_collector of RTL (a folder holding minv_collector.sv and
# minv_clock_gate.sv) with a copy whose select_go drops 'phase == ROUND',
# from a reset, with every input free in every cycle. MODE bmc checks DEPTH
# clock cycles, MODE prove tries an unbounded proof. The bank address counts
# only with a bank request and the write data only with a write, as the SRAMs
# read them. Exits 1 on a difference, on a time-out and on an undecided proof.

set -e
rtl=$1
folder=$2
mode=$3
depth=$4
mkdir -p "$folder"

# Mutated copy. SELECT_GO gives another expression, and MUTANT_EDIT one more
# sed edit of the copy, for a bad input.
select_go=${SELECT_GO:-"1'b1 \& (step != 5'd18)"}
sed -E -e 's/^module minv_collector /module minv_collector_mutant /' \
  -e "s/assign select_go = \(phase == ROUND\) & \(step != 5'd18\);/assign select_go = $select_go;/" \
  -e "${MUTANT_EDIT:-}" \
  "$rtl/minv_collector.sv" > "$folder/minv_collector_mutant.sv"

# A negated command does not stop the script under set -e
if grep -q "assign select_go = (phase == ROUND) & (step != 5'd18);" "$folder/minv_collector_mutant.sv"; then
  echo "top_select_go.sh: select_go left unchanged" >&2
  exit 1
fi

# Clock gate cell: a latch open while the clock is low, as the kit's cell
cat > "$folder/icg_model.sv" <<'VERILOG'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
VERILOG

# Miter: the clock toggles every step, the first cycle is in reset
cat > "$folder/miter.sv" <<'VERILOG'
module top_select_go_miter (
  input         clk,
  input         rst_n,
  input         test_mode,
  input [255:0] result_data,
  input [7:0]   result_valid,
  input [255:0] bank_read_data
);
  wire         gold_collected, gate_collected, gold_pivot, gate_pivot;
  wire         gold_request, gate_request, gold_write, gate_write;
  wire [7:0]   gold_address, gate_address;
  wire [255:0] gold_data, gate_data;

  minv_collector gold (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .result_data (result_data), .result_valid (result_valid),
    .tone_collected (gold_collected), .pivot_event (gold_pivot),
    .bank_request (gold_request), .bank_write (gold_write),
    .bank_address (gold_address), .bank_write_data (gold_data),
    .bank_read_data (bank_read_data));

  minv_collector_mutant gate (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .result_data (result_data), .result_valid (result_valid),
    .tone_collected (gate_collected), .pivot_event (gate_pivot),
    .bank_request (gate_request), .bank_write (gate_write),
    .bank_address (gate_address), .bank_write_data (gate_data),
    .bank_read_data (bank_read_data));

  reg last_clk = 1'b0;
  reg [1:0] steps = 2'd0;

  always @($global_clock) begin
    last_clk <= clk;
    if (steps != 2'd3) steps <= steps + 2'd1;
  end

  always @* begin
    assume (clk != last_clk);
    if (steps < 2'd3) assume (!rst_n);
    if (steps == 2'd3) begin
      assert (gold_collected == gate_collected);
      assert (gold_pivot == gate_pivot);
      assert (gold_request == gate_request);
      assert (gold_write == gate_write);
      if (gold_request) assert (gold_address == gate_address);
      if (gold_write) assert (gold_data == gate_data);
    end
  end
endmodule
VERILOG

case "$mode" in
  bmc)   engine="abc bmc3"; options="mode bmc
depth $((2 * depth + 4))" ;;
  prove) engine="abc pdr"; options="mode prove" ;;
  *)     echo "top_select_go.sh: mode bmc or prove" >&2; exit 1 ;;
esac

# A counterexample is replayed in simulation, because the SMT replay of a
# 5-cycle trace ran past a time limit of two minutes.
cat > "$folder/select_go.sby" <<SBY
[options]
$options
multiclock on
vcd_sim on
timeout ${PROOF_TIMEOUT:-900}

[engines]
$engine

[script]
read_slang --ignore-assertions minv_collector.sv minv_collector_mutant.sv minv_clock_gate.sv icg_model.sv
read_verilog -formal -sv miter.sv
prep -top top_select_go_miter

[files]
$(cd "$rtl" && pwd)/minv_collector.sv
$(cd "$folder" && pwd)/minv_collector_mutant.sv
$(cd "$rtl" && pwd)/minv_clock_gate.sv
$(cd "$folder" && pwd)/icg_model.sv
$(cd "$folder" && pwd)/miter.sv
SBY

cd "$folder"
sby -f select_go.sby > sby.log 2>&1 || true
tail -n 5 sby.log
grep -q 'DONE (PASS, rc=0)' sby.log
