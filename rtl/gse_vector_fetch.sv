// Vector fetch: sends a vector request per neighbour and keeps its step until the distance returns.
module gse_vector_fetch
  import gse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // NEIGHBOURS
  input  logic                nbr_valid,
  output logic                nbr_ready,
  input  step_t               nbr,

  // VECTOR REQUESTS
  output logic                vec_req_valid,
  input  logic                vec_req_ready,
  output logic [VERTEX_W-1:0] vec_req_vertex,

  // OLDEST OUTSTANDING STEP
  output logic                tag_valid,
  output step_t               tag,
  input  logic                tag_pop,

  output logic                busy
);

  localparam int TAGS = 8;
  localparam int TAG_POINTER_W = $clog2(TAGS);
  localparam int TAG_COUNT_W = $clog2(TAGS + 1);

  // ISSUE
  // A neighbour is taken only while the request register is empty, so vec_req_ready reaches
  // nothing but that register. One request every two cycles is twice the vector link's rate.
  logic                   issue;
  logic [TAG_COUNT_W-1:0] tag_count;

  assign nbr_ready = !vec_req_valid && (tag_count != TAG_COUNT_W'(TAGS));
  assign issue = nbr_valid && nbr_ready;

  // REQUEST REGISTER
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_req_valid <= 1'b0;
    end else if (!vec_req_valid || vec_req_ready) begin
      vec_req_valid <= issue;
    end
  end

  gse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    vec_req_vertex <= nbr.vertex;
  end

  // TAG POINTERS
  logic                     pop;
  logic [TAG_POINTER_W-1:0] write_pointer;
  logic [TAG_POINTER_W-1:0] read_pointer;

  assign pop = tag_pop && tag_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      tag_count <= '0;
    end else begin
      if (issue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      tag_count <= tag_count + TAG_COUNT_W'(issue) - TAG_COUNT_W'(pop);
    end
  end

  // TAG STORAGE
  step_t stored_tag [TAGS];

  for (genvar slot = 0; slot < TAGS; slot++) begin : g_tag
    logic  write_enable;
    logic  slot_clk;
    step_t stored;

    assign write_enable = issue && (write_pointer == TAG_POINTER_W'(slot));

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= nbr;
    end

    assign stored_tag[slot] = stored;
  end

  // OUTPUTS
  assign tag_valid = (tag_count != '0);
  assign tag = stored_tag[read_pointer];
  assign busy = vec_req_valid || tag_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(tag_pop && !tag_valid));

endmodule
