// =============================================================================
// dmc_request_queue.sv : one requestor queue, head at entry 0
// =============================================================================

module dmc_request_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        push_candidate,
  input  logic        push,
  input  logic [26:0] push_entry,
  input  logic        pop,
  input  logic [22:0] match_addr,
  output logic        match,
  output logic [2:0]  count,
  output logic [26:0] head
);

  logic [26:0] entry [DEPTH];
  logic [2:0]  target;

  // A push that meets a pop lands one place lower, behind the shift
  assign target = count - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count - 3'(pop) + 3'(push);
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic        load;
    logic        take_push;
    logic [26:0] next;
    logic        gated_clk;
    logic [26:0] value;

    // The target entry is loaded for every push candidate, and push only moves
    // the count, to keep the address compare and the grant off the gate
    // enable. A load without a push lands at or beyond the new count.
    assign take_push = push_candidate && target == 3'(i);
    assign load      = take_push || (pop && 3'(i + 1) < count);

    if (i == DEPTH - 1) begin : g_last
      assign next = push_entry;
    end else begin : g_inner
      assign next = take_push ? push_entry : entry[i + 1];
    end

    dmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign entry[i] = value;

  end

  // Address match against occupied entries
  always_comb begin
    match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) < count && entry[i][26:4] == match_addr)
        match = 1'b1;
    end
  end

  assign head = entry[0];

endmodule
