// =============================================================================
// dmc_tb_requestor.sv : requestor port driver with its own traffic source
// =============================================================================

module dmc_tb_requestor #(
  parameter int REQUESTOR = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_ready,
  output logic         req_valid,
  output logic         req_write,
  output logic [23:0]  req_addr,
  output logic [3:0]   req_tag,
  output logic [127:0] req_data
);

  import dmc_reference_model::*;
  import dmc_tb_pkg::*;

  // ===========================================================================
  // State
  // ===========================================================================

  request_plan_t current;
  bit            busy;
  bit            shown;
  bit            second_beat;
  int            idle_cycles;
  logic [3:0]    next_tag;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_tag = '0;
    req_data = '0;
    busy = 1'b0;
    shown = 1'b0;
    second_beat = 1'b0;
    idle_cycles = 0;
    next_tag = 4'(REQUESTOR);
    current = '{default: '0};
  end

  task automatic present(bit second);
    req_valid <= 1'b1;
    if (!second) begin
      req_write <= current.write;
      req_addr <= current.address;
      req_tag <= next_tag;
      req_data <= current.data[127:0];
    end else begin
      // The second transfer's command fields must be ignored, so they carry noise
      req_write <= 1'b0;
      req_addr <= ~current.address;
      req_tag <= ~next_tag;
      req_data <= current.data[255:128];
    end
  endtask

  always @(posedge clk) begin
    bit taken;
    taken = req_valid && req_ready;

    // Port protocol around reset, judged once the reset has reached the port
    if (cycle > 2 && req_ready && (!rst_n || reset_fall_time > $realtime - clock_period_ns))
      fail(-1, -1, $sformatf("rq%0d_req_ready is high in a cycle in which rst_n is low or falls", REQUESTOR));
    if (req_ready && reset_release_cycle >= 0 && cycle < reset_release_cycle + SWEEP_CYCLES)
      fail(-1, -1, $sformatf("rq%0d_req_ready is high before the tag sweep can have ended", REQUESTOR));

    if (in_reset) begin
      // A write cut by the reset starts again with its first transfer
      if (second_beat) begin
        second_beat = 1'b0;
        present(1'b0);
      end
    end else if (taken) begin
      if (current.write && !second_beat) begin
        second_beat = 1'b1;
        present(1'b1);
      end else begin
        void'(take_request(REQUESTOR, current.write, current.address, next_tag, current.data));
        next_tag = next_tag + 4'd1;
        busy = 1'b0;
        shown = 1'b0;
        second_beat = 1'b0;
        req_valid <= 1'b0;
      end
    end

    if (!in_reset) begin
      if (!busy && next_plan(REQUESTOR, current)) begin
        busy = 1'b1;
        shown = 1'b0;
        idle_cycles = current.gap;
      end
      if (busy && !shown) begin
        if (idle_cycles > 0) idle_cycles--;
        else begin
          present(1'b0);
          shown = 1'b1;
        end
      end
    end
  end

endmodule
