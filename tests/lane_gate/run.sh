#!/bin/bash
# Egress lane clock gate

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "lane_gate: FAIL: $*"
  exit 1
}

for tool in yosys yosys-abc verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not on the PATH"
done
out=${LANE_GATE_DIR:-build/lane_gate}
mkdir -p "$out/held" "$out/control" || fail "cannot write to $out"

# Hold the lane enable at 1
sed "s/^  wire lane_enable = rst\$/  wire lane_enable = 1'b1 | rst/" rtl/vff_egress.v > "$out/held/vff_egress.v"
grep -qx "  wire lane_enable = 1'b1 | rst" "$out/held/vff_egress.v" || fail "could not hold lane_enable at 1"

# Drop dec_valid from the enable
# dec_valid is taken out rather than read_return. A lost FIFO return shows at the ports
# only after a decision and a grant, 21 steps in, and dprove needs about a minute for it.
sed '/^ *| dec_valid$/d' rtl/vff_egress.v > "$out/control/vff_egress.v"
[ "$(diff rtl/vff_egress.v "$out/control/vff_egress.v" | grep -c '^<')" = 1 ] \
  || fail "could not take dec_valid out of lane_enable"

# Build the two miters
# Both copies start from all zeros, a state they share, and rst stays a free input, so
# every reset after the start is covered too.
cat > "$out/miters.ys" <<SCRIPT
read_slang -DSYNTHESIS rtl/vff_clock_gate.v rtl/vff_crc32_step.v $out/held/vff_egress.v --top vff_egress
rename vff_egress held
read_slang -DSYNTHESIS rtl/vff_clock_gate.v rtl/vff_crc32_step.v $out/control/vff_egress.v --top vff_egress
rename vff_egress control
read_slang -DSYNTHESIS rtl/vff_clock_gate.v rtl/vff_crc32_step.v rtl/vff_egress.v --top vff_egress
proc
memory -nomap
memory_map
opt_clean
# clk2fflogic puts every flop on a global clock and turns the gate's latch and AND into an equal flop on clk
clk2fflogic
setundef -zero -init
design -save lanes

miter -equiv -flatten vff_egress held miter
hierarchy -top miter
techmap
aigmap
opt_clean
write_aiger -zinit -miter $out/held.aig

design -load lanes
miter -equiv -flatten vff_egress control miter
hierarchy -top miter
techmap
aigmap
opt_clean
write_aiger -zinit -miter $out/control.aig
SCRIPT

echo "lane_gate: building the miters"
yosys -q -l "$out/miters.log" "$out/miters.ys" >/dev/null 2>&1 || fail "yosys stopped, see $out/miters.log"

# Prove the held lane equivalent
echo "lane_gate: proving the lane with lane_enable held at 1 equivalent to the lane as built"
# ABC is run in the output folder because an undecided dprove leaves its reduced miter
# in the current folder. ABC words the verdict in upper or lower case, depending on the
# engine that settled it.
(cd "$out" && timeout 120 yosys-abc -c "read_aiger held.aig; dprove") > "$out/held.abc.log" 2>&1
verdict=$(grep -m1 -o 'Networks are .*' "$out/held.abc.log")
grep -qi '^Networks are equivalent' <<< "$verdict" \
  || fail "no proof for the held lane (${verdict:-no verdict, time-out or crash}), see $out/held.abc.log"
echo "lane_gate: held lane equivalent at the ports: $verdict"

# Refute the control
echo "lane_gate: checking the control, lane_enable without dec_valid"
(cd "$out" && timeout 120 yosys-abc -c "read_aiger control.aig; dprove") > "$out/control.abc.log" 2>&1
verdict=$(grep -m1 -o 'Networks are .*' "$out/control.abc.log")
grep -qi '^Networks are not equivalent' <<< "$verdict" \
  || fail "the control was not refuted (${verdict:-no verdict, time-out or crash}), see $out/control.abc.log"
echo "lane_gate: control differs at the ports as it must: $(grep -m1 -o 'asserted in frame [0-9]*' "$out/control.abc.log")"

# Take the kit RAM model with a plain write
# The kit model ORs a write into the old word, while the macro overwrites it.
kit_ram=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v
[ -f "$kit_ram" ] || fail "missing $kit_ram"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  "$kit_ram" > "$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" || fail "could not correct the fakeram write"

# Read the testbench setup
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
test=+test=latency

# Build the testbench on a given egress file
# The C++ is compiled at -O0. A run takes well under a second, and the default
# optimization makes the build about four times longer.
build_bench() {
  echo "lane_gate: building the testbench on $2"
  verilator --binary --timing -j 2 --top-module "$bench_top" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/bench_$1" -o bench \
    ${files/rtl\/vff_egress.v/$2} views/fakeregfile_64x64.v "$out/fakeram_256x64.v" $bench_files \
    > "$out/bench_$1.log" 2>&1 || fail "the testbench did not build, see $out/bench_$1.log"
}

# Run the test on the RTL
# Verilator's closing lines start with a dash and follow the testbench's verdict.
build_bench rtl rtl/vff_egress.v
echo "lane_gate: running $test on the RTL"
timeout 300 "$out/bench_rtl/bench" $test +period_ns=1 > "$out/run_rtl.log" 2>&1 \
  || fail "$test failed on the RTL, see $out/run_rtl.log"
last=$(grep -v '^- ' "$out/run_rtl.log" | grep . | tail -1)
[ "$last" = "BENCH PASS" ] || fail "$test on the RTL ended with '$last', see $out/run_rtl.log"
echo "lane_gate: RTL passes: $last"

# Run the test with the gate held open
build_bench held "$out/held/vff_egress.v"
echo "lane_gate: running $test with lane_enable held at 1"
timeout 300 "$out/bench_held/bench" $test +period_ns=1 > "$out/run_held.log" 2>&1 \
  && fail "$test passed with lane_enable held at 1, see $out/run_held.log"
catch=$(grep -m1 -o "vff_egress.v:[0-9]*: Assertion failed in $bench_top\.dut\.u_egress_[0-9]*" "$out/run_held.log") \
  || fail "$test failed, but not on the egress assertion, see $out/run_held.log"
echo "lane_gate: held gate caught: $catch"

echo "lane_gate: PASS"
