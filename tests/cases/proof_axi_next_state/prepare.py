# Proof copy of a write master: the address history's clock gate becomes a register enable, which is what
# the latch-based gate does at each rising edge (load when enable or scan_en is high before the edge).
import sys
src, dst = sys.argv[1], sys.argv[2]
text = open(src).read()
gate = """    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (issue & (write_count[3:0] == slot[3:0])),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= issue_line_addr;
    end
"""
enabled = """    always_ff @(posedge clk) begin
      if ((issue & (write_count[3:0] == slot[3:0])) | scan_en) begin
        line <= issue_line_addr;
      end
    end
"""
if text.count(gate) != 1:
    sys.exit(f"{src}: gated address register not found exactly once")
wire = "    logic        slot_clk;\n"
if text.count(wire) != 1:
    sys.exit(f"{src}: gated clock wire not found exactly once")
open(dst, "w").write(text.replace(gate, enabled).replace(wire, ""))
