// Walk-step crossbar from eight tiles and the seed port to the eight owner tiles.
module gse_crossbar
  import gse_pkg::*;
#(
  localparam int SOURCES = TILES + 1     // tiles, then the seed step
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SOURCES
  input  logic [SOURCES-1:0]         in_valid,
  output logic [SOURCES-1:0]         in_ready,
  input  logic [SOURCES*STEP_W-1:0]  in_data,

  // DESTINATIONS
  output logic [TILES-1:0]           out_valid,
  input  logic [TILES-1:0]           out_ready,     // the tile's registered msg_in_ready
  output logic [TILES*STEP_W-1:0]    out_data,

  // STATUS
  output logic                       seed_pending,  // seed step still in its ingress FIFO
  output logic                       empty
);

  localparam int OWNER_LSB = 32;         // vertex[2:0] inside a step

  // INGRESS FIFOS
  logic [SOURCES-1:0]  head_valid;
  logic [SOURCES-1:0]  head_pop;
  logic [STEP_W-1:0]   head_data [SOURCES];

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    gse_link_fifo #(
      .WIDTH (STEP_W)
    ) u_ingress (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[source]),
      .in_ready  (in_ready[source]),
      .in_data   (in_data[source*STEP_W +: STEP_W]),
      .out_valid (head_valid[source]),
      .out_ready (head_pop[source]),
      .out_data  (head_data[source])
    );
  end

  // REQUEST DECODE
  logic [SOURCES-1:0] request [TILES];

  always_comb begin
    for (int destination = 0; destination < TILES; destination++) begin
      for (int source = 0; source < SOURCES; source++) begin
        request[destination][source] = head_valid[source]
            && (head_data[source][OWNER_LSB +: 3] == 3'(destination));
      end
    end
  end

  // DESTINATIONS
  logic [SOURCES-1:0] grant [TILES];
  logic [TILES-1:0]   any_request;
  logic [TILES-1:0]   output_open;
  logic [TILES-1:0]   output_valid;

  for (genvar destination = 0; destination < TILES; destination++) begin : g_destination
    logic              output_load;
    logic              output_clock;
    logic [STEP_W-1:0] selected;
    logic [STEP_W-1:0] output_data;

    // The output register takes a step when it is empty or the tile takes its step.
    assign output_open[destination] = !output_valid[destination] || out_ready[destination];

    gse_rr_arbiter #(
      .N (SOURCES)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[destination]),
      .advance     (output_open[destination]),
      .grant       (grant[destination]),
      .any_request (any_request[destination])
    );

    // SOURCE MULTIPLEXER
    always_comb begin
      selected = '0;
      for (int source = 0; source < SOURCES; source++) begin
        selected = selected | ({STEP_W{grant[destination][source]}} & head_data[source]);
      end
    end

    // OUTPUT REGISTER
    assign output_load = output_open[destination] && any_request[destination];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_valid[destination] <= 1'b0;
      end else if (output_open[destination]) begin
        output_valid[destination] <= any_request[destination];
      end
    end

    gse_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gclk        (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data <= selected;
    end

    assign out_data[destination*STEP_W +: STEP_W] = output_data;
  end

  // HEAD POP
  // A source requests one destination, so at most one grant term is set.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      head_pop[source] = 1'b0;
      for (int destination = 0; destination < TILES; destination++) begin
        head_pop[source] = head_pop[source] || (grant[destination][source] && output_open[destination]);
      end
    end
  end

  // STATUS
  assign out_valid = output_valid;
  assign seed_pending = head_valid[SOURCES-1];
  assign empty = !(|head_valid) && !(|output_valid);

endmodule
