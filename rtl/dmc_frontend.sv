// =============================================================================
// dmc_frontend.sv : request queues and write-data buffer write port
// =============================================================================

module dmc_frontend #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Request registers in dmc_channel_select
  input  logic [7:0]       in_valid,
  input  logic [7:0]       in_write,
  input  logic [7:0]       in_beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*24-1:0]  in_addr,             // bit 0 is the channel, known here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*4-1:0]   in_tag,
  input  logic [8*128-1:0] in_data,
  output logic [7:0]       in_take,

  // Take by the scheduler
  input  logic             pop_valid,
  input  logic             pop_write,
  input  logic [2:0]       pop_requestor,
  output logic [7:0]       read_waiting,
  output logic [7:0]       write_waiting,
  output logic [8*27-1:0]  read_head,
  output logic [8*27-1:0]  write_head,
  output logic [8*3-1:0]   write_head_burst,

  // Write-data buffer write port
  output logic             buffer_wr_en,
  output logic [6:0]       buffer_wr_addr,
  output logic [127:0]     buffer_wr_data
);

  logic [7:0] write_request;
  logic [7:0] second_beat;
  logic [7:0] grant;
  logic [2:0] grant_index;
  logic [2:0] round_robin;
  logic [7:0] write_open;
  logic [2:0] fill_burst [8];
  logic [2:0] take_burst [8];

  // ===========================================================================
  // Queues, one read and one write queue per requestor
  // ===========================================================================

  for (genvar r = 0; r < 8; r++) begin : g_requestor

    logic        is_read;
    logic        is_first;
    logic [22:0] address;
    logic [26:0] incoming;
    logic        read_pop;
    logic        write_pop;
    logic        read_ok;
    logic        first_ok;
    logic        read_match;
    logic        write_match;
    logic [2:0]  read_count;
    logic [2:0]  write_count;

    assign is_read        = in_valid[r] && !in_write[r] && !in_beat[r];
    assign is_first       = in_valid[r] && in_write[r] && !in_beat[r];
    assign second_beat[r] = in_valid[r] && in_beat[r];
    assign address        = in_addr[24 * r + 1 +: 23];
    assign incoming       = {address, in_tag[4 * r +: 4]};

    assign read_pop  = pop_valid && !pop_write && pop_requestor == 3'(r);
    assign write_pop = pop_valid && pop_write && pop_requestor == 3'(r);

    // A request waits in its register while the other kind holds its address
    assign read_ok  = is_read && read_count < 3'(QUEUE_DEPTH) && !write_match;
    assign first_ok = is_first && write_count < 3'(QUEUE_DEPTH) && !read_match;

    assign write_request[r]   = first_ok || second_beat[r];
    assign in_take[r]         = read_ok || grant[r];

    dmc_request_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_read_queue (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .push_candidate (is_read),
      .push           (read_ok),
      .push_entry     (incoming),
      .pop            (read_pop),
      .match_addr     (address),
      .match          (read_match),
      .count          (read_count),
      .head           (read_head[27 * r +: 27])
    );

    // The write entry is pushed with the first beat and stays open, not
    // waiting, until the second beat has its buffer write.
    dmc_request_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .push_candidate (is_first),
      .push           (grant[r] && !in_beat[r]),
      .push_entry     (incoming),
      .pop            (write_pop),
      .match_addr     (address),
      .match          (write_match),
      .count          (write_count),
      .head           (write_head[27 * r +: 27])
    );

    assign read_waiting[r]  = read_count != 3'd0;
    assign write_waiting[r] = write_count > 3'd1 || (write_count == 3'd1 && !write_open[r]);

    // Open write and burst counters
    always_ff @(posedge clk) begin
      if (rst) begin
        write_open[r] <= 1'b0;
        fill_burst[r] <= 3'd0;
        take_burst[r] <= 3'd0;
      end else begin
        if (grant[r])
          write_open[r] <= !in_beat[r];
        if (grant[r] && in_beat[r])
          fill_burst[r] <= fill_burst[r] + 3'd1;
        if (write_pop)
          take_burst[r] <= take_burst[r] + 3'd1;
      end
    end

    assign write_head_burst[3 * r +: 3] = take_burst[r];

  end

  // ===========================================================================
  // Buffer write port, one beat per cycle, round robin
  // ===========================================================================

  always_comb begin
    grant       = 8'd0;
    grant_index = 3'd0;
    for (int step = 7; step >= 0; step--) begin
      if (write_request[3'(round_robin + 3'(step))]) begin
        grant_index = round_robin + 3'(step);
      end
    end
    if (write_request != 8'd0)
      grant[grant_index] = 1'b1;
  end

  // The grant is registered with the beat's buffer address, and the data is
  // taken from the port register in the next cycle, which still holds it
  // then. This keeps the address compare and the arbitration off the
  // 128-bit data select.
  logic       write_granted;
  logic [6:0] write_addr;
  logic [2:0] write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin   <= 3'd0;
      write_granted <= 1'b0;
      buffer_wr_en  <= 1'b0;
    end else begin
      write_granted <= write_request != 8'd0;
      buffer_wr_en  <= write_granted;
      if (write_request != 8'd0)
        round_robin <= grant_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request != 8'd0) begin
      write_addr  <= {grant_index, fill_burst[grant_index], in_beat[grant_index]};
      write_index <= grant_index;
    end
  end

  // Beat b of burst n of requestor r is at address {r, n, b}
  logic buffer_clk;

  dmc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (write_granted),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_wr_addr <= write_addr;
    buffer_wr_data <= in_data[128 * write_index +: 128];
  end

endmodule
