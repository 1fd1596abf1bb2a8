// Register access crossing from reg_clk to clk by request and acknowledge toggles.
module mxu_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,  // register domain, synchronized
  input  logic        clk,
  input  logic        clk_rst_sync_n,  // compute domain, synchronized
  input  logic        rst_n,           // pin
  input  logic        reg_rst_n,       // pin
  input  logic        test_mode,
  input  logic        start,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,
  output logic        creg_read,
  output logic        creg_write,
  output logic [5:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic [31:0] creg_rdata
);

  // RESETS
  // Each end is reset by either pin, taken through a synchronizer on its own
  // clock. A reset clears the toggle of the end that it reaches, at the third
  // edge of that end's clock after the pin falls at the earliest. The other
  // end sees the pin through its own two stages no later than it sees the
  // cleared toggle through two, because the pin changed first, and it acts on
  // a toggle only at an edge at which its reset is deasserted. The cleared
  // toggle therefore never passes for a request or an acknowledge. Done is
  // also gated with the reset, which keeps one reg_clk edge of margin. At clk
  // 1 ns and reg_clk 4 ns the cleared toggle is through the far synchronizer
  // within 19 ns of the pin, inside the 32 ns minimum of either reset, so
  // both ends leave reset with both toggles at zero and the release changes
  // no toggle.
  logic rst_n_on_reg_clk;
  logic reg_rst_n_on_clk;
  logic reg_end_rst_n;
  logic clk_end_rst_n;

  mxu_reset_sync u_rst_sync_reg (
    .clk         (reg_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n_on_reg_clk)
  );

  mxu_reset_sync u_reg_rst_sync_clk (
    .clk         (clk),
    .rst_async_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_n_on_clk)
  );

  assign reg_end_rst_n = reg_rst_sync_n && rst_n_on_reg_clk;
  assign clk_end_rst_n = clk_rst_sync_n && reg_rst_n_on_clk;

  // REGISTER END
  logic        req_toggle_q;
  logic        in_flight_q;
  logic        done_q;
  logic        ack_sync;
  logic        accept;
  logic        finished;
  logic        write_hold_q;
  logic [5:0]  addr_hold_q;
  logic [31:0] wdata_hold_q;
  logic [31:0] rdata_q;
  logic        ack_toggle_q;    // compute end
  logic [31:0] rdata_hold_q;    // compute end

  mxu_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_toggle_q),
    .sync_out (ack_sync)
  );

  assign idle     = reg_end_rst_n && !in_flight_q;
  assign accept   = start && idle;
  assign finished = in_flight_q && (ack_sync == req_toggle_q);

  always_ff @(posedge reg_clk) begin
    if (!reg_end_rst_n) begin
      req_toggle_q <= 1'b0;
      in_flight_q  <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      done_q <= finished;

      if (accept) begin
        req_toggle_q <= !req_toggle_q;
        in_flight_q  <= 1'b1;
      end else if (finished) begin
        in_flight_q <= 1'b0;
      end
    end
  end

  // Held from accept to the next accept, which cannot come before the
  // compute end has taken them.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      write_hold_q <= write;
      addr_hold_q  <= addr;
      wdata_hold_q <= wdata;
    end
  end

  // Read data is stable in the compute end once the acknowledge toggles.
  always_ff @(posedge reg_clk) begin
    if (finished && reg_end_rst_n) begin
      rdata_q <= rdata_hold_q;
    end
  end

  assign done  = done_q && reg_end_rst_n;
  assign rdata = rdata_q;

  // COMPUTE END
  logic        req_sync;
  logic        seen_q;
  logic        read_q;
  logic        write_q;
  logic [5:0]  creg_addr_q;
  logic [31:0] creg_wdata_q;

  mxu_sync u_req_sync (
    .clk      (clk),
    .async_in (req_toggle_q),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      seen_q       <= 1'b0;
      ack_toggle_q <= 1'b0;
      read_q       <= 1'b0;
      write_q      <= 1'b0;
      creg_addr_q  <= '0;
    end else begin
      ack_toggle_q <= seen_q;
      read_q       <= 1'b0;
      write_q      <= 1'b0;

      if (req_sync != seen_q) begin
        seen_q      <= req_sync;
        read_q      <= !write_hold_q;
        write_q     <= write_hold_q;
        creg_addr_q <= addr_hold_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_end_rst_n && (req_sync != seen_q)) begin
      creg_wdata_q <= wdata_hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_hold_q <= creg_rdata;
    end
  end

  assign creg_read  = read_q && clk_end_rst_n;
  assign creg_write = write_q && clk_end_rst_n;
  assign creg_addr  = creg_addr_q;
  assign creg_wdata = creg_wdata_q;

  // ASSERTIONS
  // A strobe needs an access that the register end started and has not
  // finished. A strobe caused by a reset of the register end fails here.
  a_strobe_has_access: assert property (@(posedge clk)
    (creg_read || creg_write) |-> (in_flight_q && (req_toggle_q == seen_q)));
  a_strobe_exclusive: assert property (@(posedge clk) creg_read |-> !creg_write);
  a_strobe_one_cycle: assert property (@(posedge clk) (creg_read || creg_write) |=> !(creg_read || creg_write));

  // An idle register end sees its own toggle returned. An acknowledge toggle
  // cleared by a reset of the compute end fails here.
  a_idle_in_step: assert property (@(posedge reg_clk) idle |-> (ack_sync == req_toggle_q));
  a_done_ends_access: assert property (@(posedge reg_clk) done |-> ($past(in_flight_q) && !in_flight_q));
  a_flight_from_accept: assert property (@(posedge reg_clk) $rose(in_flight_q) |-> $past(accept));

endmodule
