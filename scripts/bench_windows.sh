#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

windows_list=${*:-1 3}
tests=${TESTS:-workload limit csr}
period_ns=12.8
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
failed=0

for windows in $windows_list; do
  folder=build/bench/windows$windows
  rm -rf "$folder"
  mkdir -p "$folder"

  # KIT MODELS
  for model in "$sram_models"/*.v; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$folder/$(basename "$model")"
  done

  # The kit's own clock gate model is built from UDPs, which Verilator does not take.
  cat > "$folder/sky130_fd_sc_hd__sdlclkp.v" <<'EOF'
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (output GCLK, input SCE, input GATE, input CLK);
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule
EOF

  # The bench sets no parameter of the design, so the top's default is changed in a copy.
  sed -E "s/(parameter[[:space:]]+(int[[:space:]]+)?WINDOWS[[:space:]]*=[[:space:]]*)[0-9]+/\1$windows/" \
    rtl/ppmrx.sv > "$folder/ppmrx.sv"
  if ! grep -Eq "parameter[[:space:]]+(int[[:space:]]+)?WINDOWS[[:space:]]*=[[:space:]]*$windows\b" "$folder/ppmrx.sv"; then
    echo "bench_windows: WINDOWS default not found in rtl/ppmrx.sv"
    exit 1
  fi
  sources=$(ls rtl/*.sv | grep -v '^rtl/ppmrx\.sv$')

  # BUILD
  echo "bench_windows: building WINDOWS=$windows in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique -O1 \
      --top-module ppmrx_tb -GWINDOWS="$windows" --Mdir "$folder/obj" -o bench \
      "$folder"/*.v $sources "$folder/ppmrx.sv" tb/ppmrx_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "bench_windows: build failed for WINDOWS=$windows, see $folder/build.log"
    exit 1
  fi

  # EXPECTED FRAMES
  # The limit case decodes near the noise floor, where the frames depend on the width, so they come from the model.
  if [ "$windows" != 2 ]; then
    if ! python3 - "$windows" "$folder/limit.frames" <<'EOF'
import sys
sys.path.insert(0, "model")
import ppmrx_model as model

windows = int(sys.argv[1])
cycles, meta, frames = model.read_case("limit")
codewords = model.run_case_meta(cycles, meta).codewords
with open(sys.argv[2], "w") as handle:
    handle.write("// limit frames at WINDOWS=%d\n" % windows)
    for words in codewords:
        for byte in model.decode(words, meta[2], max(1, meta[3]), windows=windows).frame:
            handle.write("%02x\n" % byte)
EOF
    then
      echo "bench_windows: the model did not give the limit frames for WINDOWS=$windows"
      exit 1
    fi
  fi

  # RUNS
  for test in $tests; do
    # Fewer iterations fit at other widths, so the workload only reports them there.
    options=""
    if [ "$windows" != 2 ] && [ "$test" = workload ]; then
      options="+report_iterations"
    fi
    if [ "$windows" != 2 ] && [ "$test" = limit ]; then
      options="+frames=$folder/limit.frames"
    fi
    log=$folder/run.$test.log
    start=$(date +%s.%N)
    "$folder/obj/bench" +verilator+seed+1 +test="$test" $options +period_ns=$period_ns > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    grep '^FIGURE ' "$log" | sed "s/^/W=$windows $test: /"
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
      echo "W=$windows $test: FAIL in ${seconds} s, $(grep -m 1 'BENCH FAIL\|%Error' "$log")"
      failed=1
    else
      echo "W=$windows $test: PASS in ${seconds} s"
    fi
  done
done

exit $failed
