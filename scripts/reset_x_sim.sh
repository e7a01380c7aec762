#!/bin/bash
# ============================================================================
# reset_x_sim.sh: four-state reset simulation in Icarus
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/reset_x
mkdir -p "$out"

# Models of the kit cells
# The kit's SRAM model has a specify block that Icarus cannot read, and it
# ORs a write into the old word, so both are taken out as in the sign-off
# simulation.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"

cat > "$out/icg_model.v" << 'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Design sources
rtl_files=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/sfb.sv)

# RESET_X_FAULT=result_valid leaves the east queues' valid flags unreset, to
# show that the check fails on such a design.
if [ "${RESET_X_FAULT:-}" = result_valid ]; then
    mkdir -p "$out/fault"
    sed '/if (!result_reset_n) begin/,/end else begin/{/entry_valid[[:space:]]*<=/d}' \
        rtl/top/sfb_result_queue.sv > "$out/fault/sfb_result_queue.sv"
    if cmp -s rtl/top/sfb_result_queue.sv "$out/fault/sfb_result_queue.sv"; then
        echo "reset_x_sim: fault result_valid changed nothing" >&2
        exit 1
    fi
    rtl_files=("${rtl_files[@]/rtl\/top\/sfb_result_queue.sv/$out/fault/sfb_result_queue.sv}")
elif [ -n "${RESET_X_FAULT:-}" ]; then
    echo "reset_x_sim: unknown fault ${RESET_X_FAULT}" >&2
    exit 1
fi

# Conversion
# Icarus cannot read a variable index into a packed array in the lane, so the
# design is simulated as written out by yosys after proc. The kit cells stay
# black boxes there and take the models above.
cat > "$out/convert.ys" << EOF
read_slang --top sfb --keep-hierarchy --single-unit --compat=vcs --ignore-timing --ignore-assertions --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R $out/icg_model.v $out/fakeram_256x128.v ${rtl_files[*]}
hierarchy -top sfb
proc
bwmuxmap
write_verilog -noattr $out/sfb.v
EOF
yosys -q -l "$out/convert.log" -s "$out/convert.ys"

# Simulation
iverilog -g2012 -o "$out/sfb_x_tb.vvp" -s sfb_x_tb \
    "$out/sfb.v" "$out/fakeram_256x128.v" "$out/icg_model.v" tb/sfb_x_tb.sv
vvp -n "$out/sfb_x_tb.vvp" | tee "$out/sim.log"

grep -q '^XCHECK PASS' "$out/sim.log"
