// Line storage of the bank: load word select, store row writes and seed merges.
module stq_bank_line
  import stq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // LOAD
  input  logic                load_read,
  input  logic                load_found,
  input  logic [7:0]          load_row,
  input  logic [WORD_W-1:0]   load_line_word,
  output logic                rsp_valid,
  output logic [31:0]         rsp_data,
  output logic [3:0]          rsp_hit,

  // LINE WORK OF THE OLDEST PENDING STORE
  input  logic                head_line,
  input  logic                head_full,
  input  logic                head_seed,
  input  logic [7:0]          head_row,
  input  logic [7:0]          head_seed_row,
  input  logic [WORD_W-1:0]   head_word,
  input  logic [31:0]         head_data,
  input  logic [3:0]          head_strb,
  input  logic                head_leaves,
  input  logic                next_seed,        // the next pending store is a seeded allocation
  input  logic [7:0]          next_seed_row,
  output logic                line_done,

  // DRAIN
  input  logic                line_claim,
  input  logic                drain_read,
  input  logic [7:0]          drain_row,
  output logic [143:0]        line_rdata
);

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_SEED = 2'd1;   // seed read in flight
  localparam logic [1:0] STEP_FILL = 2'd2;   // seed in the line data register
  localparam logic [1:0] STEP_WRITE = 2'd3;  // row buffer ready

  // STORE STEPS
  // A hit, or an allocation with no older version, is one write. The row of a new line is the store's
  // bytes over zeros. A seeded allocation writes the merged row in the cycle its older version arrives,
  // or from the row buffer once a load or drain has left the port.
  // While the head waits for its older version, the next store's older version is read ahead unless
  // the head writes that row. It is used only if the head writes and leaves in the next cycle, so that
  // no other read can replace it in the line data register.
  logic [1:0] step;
  logic       seed_read;
  logic       ahead_read;
  logic       ahead;
  logic       direct_write;
  logic       full_write;
  logic       fill;

  assign seed_read = (step == STEP_IDLE) & head_line & head_full & head_seed & ~load_read & ~line_claim;
  assign direct_write = (step == STEP_IDLE) & head_line & ~(head_full & head_seed) & ~load_read & ~line_claim;
  assign full_write = ((step == STEP_FILL) | (step == STEP_WRITE)) & ~load_read & ~line_claim;
  assign ahead_read = (step == STEP_SEED) & next_seed & (next_seed_row != head_row) & ~load_read & ~line_claim;
  assign fill = step == STEP_FILL;
  assign line_done = direct_write | full_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      ahead <= 1'b0;
    end else begin
      ahead <= ahead_read;
      case (step)
        STEP_IDLE: begin
          if (seed_read) begin
            step <= STEP_SEED;
          end
        end
        STEP_SEED: step <= STEP_FILL;
        STEP_FILL: begin
          if (!full_write) begin
            step <= STEP_WRITE;
          end else if (!(ahead && head_leaves)) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          if (full_write) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // LINE PORT
  logic         line_en;
  logic         line_we;
  logic [7:0]   line_addr;
  logic [143:0] line_wdata;
  logic [143:0] row_merged;
  logic [143:0] line_wmask;
  logic [143:0] row_buffer;
  logic [15:0]  strobe_mask;
  logic [127:0] strobe_bits;

  for (genvar l = 0; l < 4; l++) begin : g_strobe
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign strobe_mask[4*l + b] = (head_word == WORD_W'(l)) & head_strb[b];
      assign strobe_bits[32*l + 8*b +: 8] = {8{strobe_mask[4*l + b]}};
    end
  end

  // Loads first, then a drain that claimed the port, then the store side.
  always_comb begin
    line_addr = head_row;
    if (load_read) begin
      line_addr = load_row;
    end else if (line_claim) begin
      line_addr = drain_row;
    end else if (seed_read) begin
      line_addr = head_seed_row;
    end else if (ahead_read) begin
      line_addr = next_seed_row;
    end
  end

  assign line_en = (load_read & load_found) | drain_read | seed_read | ahead_read | direct_write | full_write;
  assign line_we = direct_write | full_write;

  assign line_wdata = (step == STEP_WRITE) ? row_buffer : row_merged;

  assign line_wmask = head_full ? '1 : {strobe_mask, strobe_bits};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    stq_sram_256x48 u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (line_en),
      .we      (line_we),
      .addr    (line_addr),
      .wdata   (line_wdata[48*m +: 48]),
      .wmask   (line_wmask[48*m +: 48]),
      .rdata   (line_rdata[48*m +: 48])
    );
  end

  // LINE DATA REGISTER
  // Loaded straight from the macro outputs, in the cycle after a read only.
  logic         line_read_last;
  logic         line_clock;
  logic [143:0] line_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_last <= 1'b0;
    end else begin
      line_read_last <= line_en & ~line_we;
    end
  end

  stq_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_read_last),
    .scan_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_data <= line_rdata;
  end

  // ROW BUFFER
  // A row write carries the older version, or zeros, with the store merged over it. A hit writes the
  // same row under the strobes alone.
  logic         row_clock;

  for (genvar i = 0; i < 16; i++) begin : g_merge
    assign row_merged[8*i +: 8] = strobe_mask[i] ? head_data[8*(i % 4) +: 8] : (fill ? line_data[8*i +: 8] : 8'd0);
    assign row_merged[128 + i] = strobe_mask[i] | (fill & line_data[128 + i]);
  end

  stq_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (fill),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_buffer <= row_merged;
  end

  // LOAD RESPONSE
  logic              load5_valid;
  logic              load5_found;
  logic [WORD_W-1:0] load5_word;
  logic              load6_valid;
  logic              load6_found;
  logic [WORD_W-1:0] load6_word;
  logic [31:0]       word_data;
  logic [3:0]        word_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load5_valid <= 1'b0;
      load6_valid <= 1'b0;
    end else begin
      load5_valid <= load_read;
      load6_valid <= load5_valid;
    end
  end

  always_ff @(posedge clk) begin
    load5_found <= load_found;
    load5_word <= load_line_word;
    load6_found <= load5_found;
    load6_word <= load5_word;
  end

  assign word_data = line_data[32*load6_word +: 32];
  assign word_mask = (load6_valid & load6_found) ? line_data[128 + 4*load6_word +: 4] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_hit <= '0;
    end else begin
      rsp_valid <= load6_valid;
      for (int b = 0; b < 4; b++) begin
        rsp_data[8*b +: 8] <= word_mask[b] ? word_data[8*b +: 8] : 8'd0;
      end
      rsp_hit <= word_mask;
    end
  end

endmodule
