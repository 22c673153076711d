// =============================================================================
// dmc_channel_select.sv : requestor port registers and channel select
// =============================================================================

module dmc_channel_select (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst_n,
  input  logic             sweep_done,

  input  logic [7:0]       req_valid,
  output logic [7:0]       req_ready,
  input  logic [7:0]       req_write,
  input  logic [8*24-1:0]  req_addr,
  input  logic [8*4-1:0]   req_tag,
  input  logic [8*128-1:0] req_data,

  output logic [7:0]       ch0_in_valid,
  output logic [7:0]       ch1_in_valid,
  input  logic [7:0]       ch0_in_take,
  input  logic [7:0]       ch1_in_take,
  output logic [7:0]       in_write,
  output logic [7:0]       in_beat,
  output logic [8*24-1:0]  in_addr,
  output logic [8*4-1:0]   in_tag,
  output logic [8*128-1:0] in_data
);

  for (genvar r = 0; r < 8; r++) begin : g_port

    logic         full;
    logic         ready;
    logic         channel;
    logic         second_beat;
    logic         second_channel;
    logic         accept;
    logic         taken;
    logic         full_next;
    logic [23:0]  addr;
    logic [3:0]   tag;
    logic [127:0] data;

    // Ready falls with rst_n itself, so no transfer is taken at the first
    // edge of a reset.
    assign req_ready[r] = ready && port_rst_n;

    assign accept    = req_valid[r] && req_ready[r];
    assign taken     = full && (channel ? ch1_in_take[r] : ch0_in_take[r]);
    assign full_next = accept || (full && !taken);

    // Occupancy and write beat tracking
    always_ff @(posedge clk) begin
      if (rst) begin
        full           <= 1'b0;
        ready          <= 1'b0;
        second_beat    <= 1'b0;
        second_channel <= 1'b0;
      end else begin
        full  <= full_next;
        ready <= sweep_done && !full_next;

        if (accept) begin
          second_beat <= !second_beat && req_write[r];
          if (!second_beat)
            second_channel <= req_addr[24*r];
        end
      end
    end

    // The register is loaded on every cycle in which it is empty, so that the
    // port inputs see only a data mux and the load enable comes from a flop.
    always_ff @(posedge clk) begin
      if (rst) begin
        in_write[r] <= 1'b0;
        in_beat[r]  <= 1'b0;
        channel     <= 1'b0;
      end else if (ready) begin
        in_write[r] <= second_beat || req_write[r];
        in_beat[r]  <= second_beat;
        channel     <= second_beat ? second_channel : req_addr[24*r];
      end
    end

    always_ff @(posedge clk) begin
      if (ready) begin
        addr <= req_addr[24*r +: 24];
        tag  <= req_tag[4*r +: 4];
        data <= req_data[128*r +: 128];
      end
    end

    // Channel outputs
    assign ch0_in_valid[r]       = full && !channel;
    assign ch1_in_valid[r]       = full && channel;
    assign in_addr[24*r +: 24]   = addr;
    assign in_tag[4*r +: 4]      = tag;
    assign in_data[128*r +: 128] = data;

  end

endmodule
