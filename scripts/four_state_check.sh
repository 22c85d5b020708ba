#!/bin/sh
# Four-state simulation of the RTL in Icarus Verilog with tb/cdm_xcheck_tb.sv.
# An optional argument names a folder that stands in for rtl/, such as a changed copy.
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=build/four_state/$(basename "$rtl")
passed=0
failed=0

report() {
  echo "$1"
  case "$1" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

rm -rf "$work"
mkdir -p "$work"

# Simple models of the two kit cells and the two kit SRAMs. The kit's view of
# fakeram_256x64 ORs each write into the old word, so we use neither SRAM view,
# but keep their unknown output after a cycle without ce.
cat > "$work/kit_models.v" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF

sram_model() {
  cat >> "$work/kit_models.v" <<EOF

module $1 (output reg [$2-1:0] rd_out, input [$3-1:0] addr_in, input we_in, input [$2-1:0] wd_in,
           input clk, input ce_in);
  reg [$2-1:0] mem [0:(1<<$3)-1];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$2{1'bx}};
    end
endmodule
EOF
}

sram_model fakeram_256x64 64 8
sram_model fakeram_256x128 128 8

# RTL files of design.json, read from the chosen folder
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1)
        for f in json.load(open("design.json"))["files"]))' "$rtl") || {
  report "FAIL design.json could not be read"
  finish
}
models="$work/kit_models.v $rtl/models/fakeram7_64x256.sv"

# Icarus rejects several constructs of the RTL (variable selects of multi-dimensional
# packed arrays among them). When it does, we simulate the design as Yosys reads it,
# where each if and case is a multiplexer, so an unknown select spreads further than
# in the source.
if iverilog -g2012 -o "$work/xcheck.vvp" -s cdm_xcheck_tb tb/cdm_xcheck_tb.sv $models $files \
     > "$work/direct.log" 2>&1; then
  echo "NOTE simulating the RTL as written"
else
  echo "NOTE Icarus cannot compile the RTL as written, see $work/direct.log:"
  grep -E "error|sorry: unpacked" "$work/direct.log" | awk -F: '!seen[$1 FS $2]++' | head -20 | sed 's/^/  /'
  echo "NOTE simulating the design as elaborated by Yosys (read_slang) instead"
  if ! yosys -q -l "$work/elaborate.log" -p "read_verilog -lib $models; read_slang --top cdm $files; \
         hierarchy -top cdm; proc; opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr $work/cdm_elaborated.v" \
         > /dev/null 2>&1; then
    report "FAIL elaboration, see $work/elaborate.log"
    finish
  fi
  if ! iverilog -g2012 -o "$work/xcheck.vvp" -s cdm_xcheck_tb tb/cdm_xcheck_tb.sv $models \
         "$work/cdm_elaborated.v" > "$work/compile.log" 2>&1; then
    report "FAIL compile, see $work/compile.log"
    grep -E "error|sorry" "$work/compile.log" | head -20
    finish
  fi
fi
report "PASS compile"

vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
grep "^XCHECK traffic" "$work/sim.log"
grep -E "^XCHECK (PASS|FAIL)" "$work/sim.log" > "$work/checks.txt"
while read -r line; do
  report "${line#XCHECK }"
done < "$work/checks.txt"

if grep -q "^XCHECK END" "$work/sim.log"; then
  report "PASS end marker reached"
else
  report "FAIL end marker missing, see $work/sim.log"
fi
finish
