// Gain output port

module ltm_gain_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_user,
  input  logic        push_last,
  output logic        block_next,

  output logic [31:0] m_gain_tdata,
  output logic        m_gain_tuser,
  output logic        m_gain_tlast,
  output logic        m_gain_tvalid,
  input  logic        m_gain_tready
);

  localparam int SKID = 2;
  localparam int BEAT_W = 34;

  logic [SKID-1:0][BEAT_W-1:0] skid;
  logic [1:0]                  skid_count;

  logic                        sent;
  logic                        free;
  logic                        from_skid;
  logic                        take_skid;
  logic                        take_push;
  logic                        push_skid;
  logic [1:0]                  skid_left;
  logic [SKID-1:0][BEAT_W-1:0] shifted;
  logic                        valid_next;
  logic [1:0]                  skid_count_next;
  logic                        held_two;
  logic                        held_three;
  logic [BEAT_W-1:0]           incoming;

  assign incoming = {push_last, push_user, push_data};
  assign sent = m_gain_tvalid & m_gain_tready;

  // Refill the output register from the skid entries first, then from a push
  assign free = ~m_gain_tvalid | sent;
  assign from_skid = skid_count != 2'd0;
  assign take_skid = free & from_skid;
  assign take_push = free & ~from_skid & push;
  assign push_skid = push & ~take_push;
  assign skid_left = skid_count - 2'(take_skid);
  assign shifted = take_skid ? skid >> BEAT_W : skid;

  // The sink may drop tready in any cycle, so a push in the next enabled
  // cycle is only safe while one entry stays free with no beat sent.
  // The beats held are counted a cycle ahead, so that only the push joins
  // the term in its own cycle.
  assign block_next = held_three | (held_two & push);

  assign valid_next = free ? (from_skid | push) : m_gain_tvalid;
  assign skid_count_next = skid_left + 2'(push_skid);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_two <= 1'b0;
      held_three <= 1'b0;
    end else begin
      held_two <= (3'(valid_next) + 3'(skid_count_next)) >= 3'd2;
      held_three <= (3'(valid_next) + 3'(skid_count_next)) >= 3'd3;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_gain_tvalid <= 1'b0;
    end else begin
      m_gain_tvalid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      {m_gain_tlast, m_gain_tuser, m_gain_tdata} <= skid[0];
    end else if (take_push) begin
      {m_gain_tlast, m_gain_tuser, m_gain_tdata} <= incoming;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      skid[i] <= (push_skid && skid_left == 2'(i)) ? incoming : shifted[i];
    end
  end

  // Pushes come only from enabled cycles and always fit
  always @(posedge clk) begin
    if (!rst && !scan_en) begin
      assert (!(push && stall)) else $error("gain push in a stall cycle");
      assert (!(push_skid && skid_left == 2'(SKID))) else $error("gain buffer overflow");
    end
  end

endmodule
