// Base copy

module ltm_base_copy
  import ltm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,

  input  logic              copy_valid,
  input  logic [4:0]        copy_row,
  input  logic [2:0]        copy_word,
  input  logic [WORD_W-1:0] red_rdata,
  input  logic [WORD_W-1:0] black_rdata,

  output logic              even_req,
  output logic [ADDR_W-1:0] even_addr,
  output logic [WORD_W-1:0] even_wdata,
  output logic              odd_req,
  output logic [ADDR_W-1:0] odd_addr,
  output logic [WORD_W-1:0] odd_wdata,
  output logic              done
);

  // Row 29 word 9 is the last word that the copy order writes
  localparam logic [ADDR_W-1:0] LAST_ADDR = 8'd149;

  logic gclk;

  ltm_clock_gate u_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Note the row parity and base address of the read in flight
  logic              arrive;
  logic              arrive_odd;
  logic [ADDR_W-1:0] arrive_addr;

  always_ff @(posedge gclk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= copy_valid;
    end
    arrive_odd <= copy_row[0];
    arrive_addr <= {1'b0, copy_row[4:1], 3'd0} + {3'd0, copy_row[4:1], 1'b0} + {4'd0, copy_word, 1'b0};
  end

  // Hold each read pair until both of its raster words are written. Reads
  // alternate between row parities, so a macro's pair always leaves before
  // the next one for that macro arrives.
  logic [1:0]                    write_valid;
  logic [1:0]                    write_high;
  logic [1:0][ADDR_W-1:0]        write_base;
  logic [1:0][WORD_W-1:0]        pair_red;
  logic [1:0][WORD_W-1:0]        pair_black;
  logic [1:0][WORD_W-1:0]        write_data;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic mine;
    logic pair_clk;
    logic [WORD_W-1:0] even_nodes;
    logic [WORD_W-1:0] odd_nodes;

    assign mine = arrive & (arrive_odd == 1'(p));

    ltm_clock_gate u_pair_gate (
      .clk     (clk),
      .enable  (mine & ~stall),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_red[p] <= red_rdata;
      pair_black[p] <= black_rdata;
      write_base[p] <= arrive_addr;
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        write_valid[p] <= 1'b0;
        write_high[p] <= 1'b0;
      end else begin
        write_valid[p] <= mine | (write_valid[p] & ~write_high[p]);
        write_high[p] <= ~mine & write_valid[p] & ~write_high[p];
      end
    end

    // Interleave the colors into raster order; the even nodes of an odd row are black
    assign even_nodes = (p == 0) ? pair_red[p] : pair_black[p];
    assign odd_nodes = (p == 0) ? pair_black[p] : pair_red[p];
    assign write_data[p] = write_high[p]
      ? {odd_nodes[63:48], even_nodes[63:48], odd_nodes[47:32], even_nodes[47:32]}
      : {odd_nodes[31:16], even_nodes[31:16], odd_nodes[15:0], even_nodes[15:0]};

    always @(posedge clk) begin
      if (!rst && !stall && !scan_en) begin
        assert (!(mine && write_valid[p] && !write_high[p])) else $error("base copy reads one row parity twice in a row");
      end
    end
  end

  assign even_req = write_valid[0];
  assign even_addr = write_base[0] | ADDR_W'(write_high[0]);
  assign even_wdata = write_data[0];
  assign odd_req = write_valid[1];
  assign odd_addr = write_base[1] | ADDR_W'(write_high[1]);
  assign odd_wdata = write_data[1];

  // Pulse done in the enabled cycle after the last write
  always_ff @(posedge gclk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= write_valid[1] & (odd_addr == LAST_ADDR);
    end
  end

endmodule
