#!/usr/bin/env bash
# ============================================================================
# mutants.sh : copies of RTL modules with one sign-off mutant each
# ============================================================================
# formal/mutants.sh OUT_DIR
set -euo pipefail

out=$1
mkdir -p "$out"

# request register of the configuration port without its reset
sed -e 's/^module gdm_core_regs$/module gdm_core_regs_request/' \
    -e "/request      <= 1'b1;/d" \
    -e "/request      <= cfg_req;/d" \
    -e "/^  assign idle = /a\\  always_ff @(posedge clk) request <= cfg_req;" \
    rtl/gdm_core_regs.sv > "$out"/gdm_core_regs_request.sv

# BIST sequencer that holds second at 1 outside ENTER and RUN
sed -e 's/^module gdm_mbist #($/module gdm_mbist_second #(/' \
    -e "/^      case (state)$/i\\      second <= 1'b1;" \
    rtl/gdm_mbist.sv > "$out"/gdm_mbist_second.sv

# BIST status that raises done in every clocked cycle but the start
sed -e 's/^module gdm_mbist #($/module gdm_mbist_done #(/' \
    -e "/^        if (state == FINISH) begin$/i\\        done <= 1'b1;" \
    rtl/gdm_mbist.sv > "$out"/gdm_mbist_done.sv

# reference store that flags every configuration issue as a read
sed -e 's/^module gdm_ref_store$/module gdm_ref_store_read/' \
    -e "s/^      cfg_read_issued <= cfg_issue \&\& !cfg_write;$/      cfg_read_issued <= cfg_issue \&\& 1'b1;/" \
    rtl/gdm_ref_store.sv > "$out"/gdm_ref_store_read.sv

# frame buffer with the registers of its idle and its send start as extra
# outputs, for the proof of the mutant that leaves the send out of idle
sed -e 's/^module gdm_frame_buffer ($/module gdm_frame_buffer_probe (\n  output logic        probe_send_start,\n  output logic [5:0]  probe_idle_terms,/' \
    -e 's/^endmodule$/  assign probe_send_start = send_start;\n  assign probe_idle_terms = {second_pending, complete_pending, sending, flow_valid};\nendmodule/' \
    rtl/gdm_frame_buffer.sv > "$out"/gdm_frame_buffer_probe.sv

# each copy must differ from its original
for copy in gdm_core_regs_request:gdm_core_regs gdm_mbist_second:gdm_mbist gdm_mbist_done:gdm_mbist \
            gdm_ref_store_read:gdm_ref_store gdm_frame_buffer_probe:gdm_frame_buffer; do
  if [ "$(diff "$out/${copy%%:*}.sv" "rtl/${copy##*:}.sv" | grep -c '^[<>]')" -lt 2 ]; then
    echo "mutants.sh: ${copy%%:*} was not changed"
    exit 1
  fi
done
