// Round-robin merge of the eight candidate links into one home-list insert a cycle.
module gse_cand_merge
  import gse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CANDIDATE LINKS
  input  logic [TILES-1:0]        cand_valid,
  output logic [TILES-1:0]        cand_ready,
  input  logic [TILES*CAND_W-1:0] cand_data,

  // INSERT REGISTER
  output logic                    insert_valid,
  output logic [CAND_W-1:0]       insert_key,

  // STATUS
  output logic                    empty
);

  // SPINE REGISTERS
  // One entry per link is enough: a tile makes at most one candidate every four
  // cycles and this register takes one every two. Ready comes from the
  // register's own state one cycle ahead, so a candidate never meets a full slot.
  logic [TILES-1:0]  head_valid;
  logic [TILES-1:0]  link_ready;
  logic [TILES-1:0]  grant;
  logic [CAND_W-1:0] head_data [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_link
    logic              push;
    logic              head_valid_next;
    logic              head_clock;
    logic [CAND_W-1:0] head_data_q;

    assign push = cand_valid[tile] && link_ready[tile];
    assign head_valid_next = push || (head_valid[tile] && !grant[tile]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[tile] <= 1'b0;
        link_ready[tile] <= 1'b0;
      end else begin
        head_valid[tile] <= head_valid_next;
        link_ready[tile] <= !head_valid_next;
      end
    end

    gse_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gclk        (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_data_q <= cand_data[tile*CAND_W +: CAND_W];
    end

    assign head_data[tile] = head_data_q;
  end

  assign cand_ready = link_ready;

  // ARBITER
  // The list takes one insert every cycle, so a grant is always taken.
  logic any_head;

  gse_rr_arbiter #(
    .N (TILES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (1'b1),
    .grant       (grant),
    .any_request (any_head)
  );

  // INSERT REGISTER
  logic              insert_valid_q;
  logic              insert_clock;
  logic [CAND_W-1:0] selected;
  logic [CAND_W-1:0] insert_key_q;

  always_comb begin
    selected = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      selected = selected | ({CAND_W{grant[tile]}} & head_data[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= any_head;
    end
  end

  gse_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (any_head),
    .test_enable (scan_en),
    .gclk        (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    insert_key_q <= selected;
  end

  // OUTPUTS
  assign insert_valid = insert_valid_q;
  assign insert_key = insert_key_q;
  assign empty = !(|head_valid) && !insert_valid_q;

endmodule
