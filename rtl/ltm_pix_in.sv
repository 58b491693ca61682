// Pixel input port

module ltm_pix_in
  import ltm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [31:0]       s_pix_tdata,
  input  logic              s_pix_tuser,
  input  logic              s_pix_tlast,
  input  logic              s_pix_tvalid,
  output logic              s_pix_tready,

  input  logic              hold,
  input  logic [SIZE_W-1:0] image_width,
  input  logic [SIZE_W-1:0] image_height,
  output logic              quiet,

  output logic              head_valid,
  output logic [31:0]       head_data,
  output logic              head_user,
  output logic              head_last,
  input  logic              pop,
  output logic              empty,
  output logic              single
);

  localparam int DEPTH = 4;
  localparam int BEAT_W = 34;

  // Four entries, each written straight from the pins, {last, user, data}
  logic [DEPTH-1:0][BEAT_W-1:0] entry;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [2:0]                   count;

  // pin-side frame count
  logic [11:0] pin_column;
  logic [12:0] pin_line;
  logic        pin_frame;

  logic       accept;
  logic       keep;
  logic [2:0] count_next;
  logic       line_done;
  logic       frame_done;
  logic       pin_frame_next;

  // A frame starts only at a beat with tuser, so outside a frame every
  // other beat is accepted and discarded. This finds the source's frames
  // again after a reset of this block alone.
  assign accept = s_pix_tvalid & s_pix_tready;
  assign keep = accept & (pin_frame | s_pix_tuser);
  assign count_next = count + 3'(keep) - 3'(pop);

  // Present the oldest beat
  assign head_valid = count != 3'd0;
  assign {head_last, head_user, head_data} = entry[read_pointer];

  // Decode the next count a cycle ahead for the starvation term
  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
      single <= 1'b0;
    end else begin
      empty <= (count_next == 3'd0);
      single <= (count_next == 3'd1);
    end
  end


  // Find the last beat of a line and of a frame at the pin
  assign line_done = (pin_column + 12'd1) == image_width[12:1];
  assign frame_done = line_done & ((pin_line + 13'd1) == image_height);
  assign pin_frame_next = (pin_frame | keep) & ~(keep & frame_done);

  // A high tready means the entry at the write pointer is free, so it may
  // load whatever the pins carry. A discarded beat is overwritten by the next.
  always_ff @(posedge clk) begin
    if (s_pix_tready) begin
      entry[write_pointer] <= {s_pix_tlast, s_pix_tuser, s_pix_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(keep);
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
    end
  end

  // Count beats and lines at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_column <= '0;
      pin_line <= '0;
      pin_frame <= 1'b0;
    end else begin
      pin_frame <= pin_frame_next;
      if (keep) begin
        pin_column <= line_done ? 12'd0 : pin_column + 12'd1;
        if (line_done) begin
          pin_line <= frame_done ? 13'd0 : pin_line + 13'd1;
        end
      end
    end
  end

  // Accept while there is room; under hold only the frame in progress
  // continues, so tready falls with its last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_pix_tready <= 1'b0;
      quiet <= 1'b0;
    end else begin
      s_pix_tready <= (count_next < 3'(DEPTH)) & (pin_frame_next | ~hold);
      quiet <= hold & ~s_pix_tready & ~pin_frame & ~head_valid;
    end
  end

endmodule
