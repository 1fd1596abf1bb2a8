// Load engine: takes beats from the load port and writes them to the A or B banks.
module mxu_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  input  logic         next_valid,
  input  logic         next_b,
  input  logic         next_bank,
  input  logic [7:0]   next_base,
  input  logic [7:0]   next_last,
  input  logic [3:0]   next_ahead,
  output logic         take,
  input  logic         a_release,    // a COMPUTE reads its last group next cycle
  input  logic         b_release,    // a COMPUTE reads its last B rows next cycle
  output logic         load_done,    // last beat of a load is written this cycle
  output logic         load_b_near,  // the active LOAD_B may take its last beat next cycle
  output logic         load_b_next,  // a one-beat LOAD_B, taken now, may take its beat next cycle
  output logic         load_b_last,  // the active LOAD_B takes its last beat this cycle
  output logic [1:0]   load_a_last,  // the active LOAD_A takes its last beat this cycle, for bank p
  output logic [1:0]   a_write,
  output logic         b_write,
  output logic [7:0]   write_addr,
  output logic [511:0] write_data,
  output logic         busy
);

  // ACTIVE COMMAND
  logic       active_q;
  logic       b_q;
  logic       bank_q;
  logic [7:0] addr_q;
  logic [8:0] left_q;    // beats still to take
  logic [3:0] ahead_q;
  logic       ready_q;

  logic       beat;
  logic       on_last;
  logic       idle_take;
  logic       ahead_hit;
  logic [3:0] ahead_now;
  logic [8:0] next_count;

  assign ld_ready   = ready_q && rst_n;
  assign beat       = ld_valid && ld_ready;
  assign on_last    = left_q == 9'd1;
  assign idle_take  = !active_q && next_valid;
  assign ahead_hit  = b_q ? b_release : a_release;
  assign ahead_now  = (ahead_hit && (ahead_q != '0)) ? ahead_q - 1'b1 : ahead_q;
  assign next_count = {1'b0, next_last} + 9'd1;

  // NEXT STATE
  // Each register gets its value for a cycle without a beat and for one with
  // a beat, and the beat picks at the end, to keep the load port's path short.
  // After the last beat the next command is taken at once.
  logic       take_stay;
  logic       take_move;
  logic       active_stay;
  logic       active_move;
  logic       ready_stay;
  logic       ready_move;
  logic [7:0] addr_stay;
  logic [7:0] addr_move;
  logic [8:0] left_stay;
  logic [8:0] left_move;
  logic [3:0] ahead_stay;
  logic [3:0] ahead_move;

  assign take_stay   = idle_take;
  assign take_move   = on_last && next_valid;
  assign active_stay = active_q || next_valid;
  assign active_move = !on_last || next_valid;
  assign ready_stay  = idle_take ? (next_ahead == '0) : (active_q && (ahead_now == '0));
  assign ready_move  = take_move ? (next_ahead == '0) : (!on_last && (ahead_now == '0));
  assign addr_stay   = take_stay ? next_base : addr_q;
  assign addr_move   = take_move ? next_base : addr_q + 1'b1;
  assign left_stay   = take_stay ? next_count : left_q;
  assign left_move   = take_move ? next_count : left_q - 1'b1;
  assign ahead_stay  = take_stay ? next_ahead : ahead_now;
  assign ahead_move  = take_move ? next_ahead : ahead_now;
  assign take        = beat ? take_move : take_stay;

  // The port opens in the cycle before the first write may land, so a beat
  // taken now is written after the conflicting read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      ready_q  <= 1'b0;
    end else begin
      active_q <= beat ? active_move : active_stay;
      ready_q  <= beat ? ready_move : ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= beat ? addr_move : addr_stay;
    left_q  <= beat ? left_move : left_stay;
    ahead_q <= beat ? ahead_move : ahead_stay;
    if (take) begin
      b_q    <= next_b;
      bank_q <= next_bank;
    end
  end

  // A waiting LOAD_B with one beat left may be ready and take it next cycle.
  assign load_b_near    = active_q && b_q && (ready_q ? (left_q <= 9'd2) : (on_last && (ahead_now == '0)));
  assign load_b_next    = beat && take_move && next_b && (next_last == '0) && (next_ahead == '0);
  assign load_b_last    = beat && on_last && b_q;
  assign load_a_last[0] = beat && on_last && !b_q && !bank_q;
  assign load_a_last[1] = beat && on_last && !b_q && bank_q;

  // BANK WRITE STAGE
  logic [1:0] a_write_q;
  logic       b_write_q;
  logic       done_q;
  logic [7:0] write_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_write_q <= '0;
      b_write_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      a_write_q[0] <= beat && !b_q && !bank_q;
      a_write_q[1] <= beat && !b_q && bank_q;
      b_write_q    <= beat && b_q;
      done_q       <= beat && on_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      write_addr_q <= addr_q;
    end
  end

  // LOAD DATA STAGE
  // The A beat uses the low 160 bits only, so the rest is clocked for B.
  logic         low_clk;
  logic         high_clk;
  logic [159:0] low_q;
  logic [511:160] high_q;

  mxu_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (beat || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  mxu_clock_gate u_high_gate (
    .clk       (clk),
    .enable    ((beat && b_q) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= ld_data[159:0];
  end

  always_ff @(posedge high_clk) begin
    high_q <= ld_data[511:160];
  end

  assign a_write    = a_write_q;
  assign b_write    = b_write_q;
  assign write_addr = write_addr_q;
  assign write_data = {high_q, low_q};
  assign load_done  = done_q;
  assign busy       = active_q || (a_write_q != '0) || b_write_q;

  // ASSERTIONS
  a_ready_when_active: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ready_q || active_q);
  a_ready_unblocked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !ready_q || (ahead_q == '0));

endmodule
