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
  # At W = 2 the cases' own frames apply. At other widths the bench reads
  # every case from a folder whose frames the model decodes at that width.
  cases=tests/cases
  if [ "$windows" != 2 ]; then
    cases=$folder/cases
    mkdir -p "$cases"
    if ! python3 - "$windows" "$cases" "$folder/fewer_iterations" > "$folder/model.log" 2>&1 <<'EOF'
import bisect
import glob
import os
import sys

sys.path.insert(0, "model")
import ppmrx_model as model

windows = int(sys.argv[1])
folder = sys.argv[2]
budget = {1: 2650, 2: 1400, 3: 1900}[windows]
codeword_slots = model.SYMBOLS * model.SLOTS_PER_SYMBOL


# DEADLINE
def deadline_met(log, times, cycle):
    index = bisect.bisect_right(times, cycle) - 1
    if index < 0:
        return True
    framing, symbol, slot = log[index][4:7]
    return not framing or codeword_slots - symbol * model.SLOTS_PER_SYMBOL - slot >= budget


# An iteration is taken to last its whole budget. The design's iterations
# are a little shorter, so it can fit one more where the framer runs out of
# slots within a few cycles of a further iteration. The bench's holds of
# dec_ready are not followed, so a codeword that a hold makes start late is
# counted as if on time. The cases make every such codeword bright, so its
# frame is the same after any count.
def iteration_counts(name, ends, limit, drops):
    times = [entry[0] for entry in ends.step_log]
    done = ends.codeword_cycles
    counts = []
    free = 0
    for index in range(len(done)):
        if drops >> index & 1:
            counts.append(0)
            continue
        start = max(done[index], free)
        while not deadline_met(ends.step_log, times, start):
            later = bisect.bisect_right(times, start)
            if later == len(times) or (index + 1 < len(done) and times[later] >= done[index + 1]):
                sys.exit("%s: the model drops codeword %d, which the case delivers" % (name, index))
            start = times[later]
        count = 1
        end = start + budget
        while count < limit and deadline_met(ends.step_log, times, end):
            count += 1
            end += budget
        counts.append(count)
        free = end
    return counts


# CASES
fewer = []
for path in sorted(glob.glob("tests/cases/*.meta")):
    name = os.path.basename(path)[:-len(".meta")]
    cycles, meta, _ = model.read_case(name)
    ends = model.run_case_meta(cycles, meta, log=True)
    limit = max(1, meta[3] & 15)
    drops = meta[13] if len(meta) > 13 else 0
    counts = iteration_counts(name, ends, limit, drops)
    frames = [model.decode(words, meta[2], count, windows=windows).frame
              for words, count in zip(ends.codewords, counts) if count]
    if len(frames) != meta[1]:
        sys.exit("%s: the model gives %d frames, the case %d" % (name, len(frames), meta[1]))

    with open(os.path.join(folder, name + ".frames"), "w") as handle:
        handle.write("// %s frames at WINDOWS=%d\n" % (name, windows))
        for frame in frames:
            handle.write("".join("%02x\n" % byte for byte in frame))
    for suffix in (".slots", ".meta"):
        os.symlink(os.path.abspath(os.path.join("tests", "cases", name + suffix)),
                   os.path.join(folder, name + suffix))
    if any(0 < count < limit for count in counts):
        fewer.append(name)
    print("%s: iterations %s of %d" % (name, " ".join(str(count) for count in counts) or "none", limit))

with open(sys.argv[3], "w") as handle:
    handle.write("".join(name + "\n" for name in fewer))
EOF
    then
      tail -n 5 "$folder/model.log"
      echo "bench_windows: the model did not give the frames for WINDOWS=$windows, see $folder/model.log"
      exit 1
    fi
  fi

  # RUNS
  for test in $tests; do
    # Where the model gives a codeword of the run's case fewer iterations
    # than ITER_LIMIT, the bench only reports the counts, and the frames at
    # those counts check them.
    options=""
    if [ "$windows" != 2 ] && grep -qx "$test" "$folder/fewer_iterations"; then
      options="+report_iterations"
    fi
    log=$folder/run.$test.log
    start=$(date +%s.%N)
    "$folder/obj/bench" +verilator+seed+1 +test="$test" +cases="$cases" $options +period_ns=$period_ns > "$log" 2>&1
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
