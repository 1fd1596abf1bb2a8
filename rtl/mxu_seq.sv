// Compute engine: issues one group or drain shift per cycle and reads the A and B banks.
module mxu_seq #(
  parameter int COLUMNS = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       next_valid,
  input  logic       next_drain,
  input  logic       next_bank,
  input  logic [7:0] next_a_base,
  input  logic [7:0] next_b_base,
  input  logic [7:0] next_last,
  input  logic [3:0] next_ahead,
  output logic       take,
  input  logic       load_done,      // last beat of a load is written this cycle
  input  logic       load_b_near,    // the active LOAD_B may take its last beat next cycle
  input  logic       load_b_next,    // a one-beat LOAD_B, taken now, may take its beat next cycle
  input  logic       load_b_last,    // the active LOAD_B takes its last beat this cycle
  input  logic [1:0] load_a_last,    // the active LOAD_A takes its last beat this cycle, for bank p
  output logic       a_release,      // a COMPUTE reads its last group next cycle
  output logic       b_release,      // a COMPUTE reads its last B rows next cycle
  input  logic       shift_room,     // the drain buffer has room for one more beat
  output logic       shift_issue,
  output logic [1:0] a_read,
  output logic [7:0] a_read_addr,
  output logic       b_read,
  output logic [7:0] b_read_addr,
  output logic       slot_group,     // group whose A data arrives this cycle
  output logic       slot_shift,     // shift in the same stage
  output logic       slot_bank,
  output logic       capture,        // the tiles shift out a drain word at this edge
  output logic       busy,
  output logic [31:0] groups
);

  localparam int SHIFTS = 2 * COLUMNS;
  localparam logic [8:0] LAST_SHIFT = 9'(SHIFTS - 1);

  // ACTIVE COMMAND
  logic       active_q;
  logic       drain_q;
  logic       bank_q;
  logic [7:0] a_base_q;
  logic [7:0] b_base_q;
  logic [7:0] last_q;
  logic [3:0] ahead_q;
  logic [8:0] index_q;   // slots decided so far, early ones included
  logic       fresh_q;   // taken while the engine was idle

  // SLOT STAGE 0: A BANKS READ AT THE END OF THIS CYCLE
  logic [1:0] read_q;
  logic       early_q;   // group 0 issued before its LOAD_B has taken the last beat
  logic       last_s0_q;
  logic       shift_s0_q;
  logic [7:0] a_addr_q;
  logic [7:0] b_addr_s0_q;

  // EARLY START
  // A COMPUTE behind a LOAD_B may read A in the cycle in which the load takes
  // its last beat, because B is read two cycles later. That beat is not known
  // a cycle ahead, so group 0 is issued early and cancelled here when the
  // beat does not come. A cancelled slot reads A only, which no load can be
  // writing at that time. The beat may come from the active LOAD_B, or from a
  // one-beat LOAD_B taken behind another load's last beat, as long as that
  // beat writes no A bank that group 0 reads.
  logic [3:0] ahead_now;
  logic       cancel;
  logic       confirmed;
  logic       near_active;
  logic       near_next;

  assign ahead_now   = (load_done && (ahead_q != '0)) ? ahead_q - 1'b1 : ahead_q;
  assign confirmed   = (ahead_now == 4'd1) && load_b_last;
  assign cancel      = early_q && (ahead_now != '0) && !confirmed;
  assign near_active = (ahead_now == 4'd1) && load_b_near;
  assign near_next   = (ahead_now == 4'd2) && load_b_next && !load_a_last[bank_q];

  // SLOT DECISION
  // Both outcomes of a pending early slot are prepared, and cancel picks one
  // at the end, to keep the load port's path short. A retry issues group 0
  // again.
  logic start;
  logic decided;
  logic last_next;
  logic run_early;
  logic run_issue;
  logic run_last;
  logic retry_early;
  logic issue_group;
  logic group_last;
  logic complete;

  assign start       = active_q && !drain_q && !fresh_q && (index_q == '0);
  assign decided     = (index_q == ({1'b0, last_q} + 9'd1));
  assign last_next   = (index_q[7:0] == last_q);
  assign run_early   = start && (near_active || near_next);
  assign run_issue   = active_q && !drain_q && !fresh_q && (start ? ((ahead_now == '0) || run_early) : !decided);
  assign run_last    = start ? (last_q == '0) : last_next;
  assign retry_early = near_active;
  assign issue_group = cancel ? retry_early : run_issue;
  assign group_last  = cancel ? (last_q == '0) : run_last;
  assign shift_issue = active_q && drain_q && !fresh_q && shift_room;

  // An early group 0 is decided in the cycle of the LOAD_B's last beat, so a
  // command completes there at the earliest, and its next one is taken in
  // the same cycle.
  always_comb begin
    if (drain_q) begin
      complete = shift_issue && (index_q == LAST_SHIFT);
    end else begin
      complete = active_q && !fresh_q && !cancel && (decided || (last_next && ((index_q != '0) || (ahead_now == '0) || confirmed)));
    end
  end

  assign take      = (!active_q || complete) && next_valid;
  assign a_release = complete && !drain_q;

  // A command that finds the engine idle waits one cycle, so that a load sent
  // right behind it on the port writes in step with its reads. Without it the
  // next exchange of A banks loses a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      fresh_q  <= 1'b0;
      index_q  <= '0;
    end else if (take) begin
      active_q <= 1'b1;
      fresh_q  <= !active_q;
      index_q  <= '0;
    end else if (complete) begin
      active_q <= 1'b0;
      fresh_q  <= 1'b0;
      index_q  <= '0;
    end else begin
      fresh_q <= 1'b0;
      if (cancel) begin
        index_q <= retry_early ? 9'd1 : 9'd0;
      end else if (run_issue && start) begin
        index_q <= 9'd1;
      end else if (run_issue || shift_issue) begin
        index_q <= index_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      drain_q  <= next_drain;
      bank_q   <= next_bank;
      a_base_q <= next_a_base;
      b_base_q <= next_b_base;
      last_q   <= next_last;
      ahead_q  <= next_ahead;
    end else begin
      ahead_q <= ahead_now;
    end
  end

  // STAGE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= '0;
      early_q    <= 1'b0;
      last_s0_q  <= 1'b0;
      shift_s0_q <= 1'b0;
    end else begin
      read_q[0]  <= issue_group && !bank_q;
      read_q[1]  <= issue_group && bank_q;
      early_q    <= cancel ? retry_early : (run_early && !confirmed);
      last_s0_q  <= issue_group && group_last;
      shift_s0_q <= shift_issue;
    end
  end

  // A retry reads group 0 again, which the address registers still hold.
  always_ff @(posedge clk) begin
    if (run_issue && !cancel) begin
      a_addr_q    <= start ? a_base_q : a_addr_q + 1'b1;
      b_addr_s0_q <= start ? b_base_q : b_addr_s0_q + 1'b1;
    end
  end

  assign a_read      = read_q;
  assign a_read_addr = a_addr_q;

  // STAGE 1: A DATA ARRIVES, B READ DECIDED
  logic       group_s1_q;
  logic       shift_s1_q;
  logic       last_s1_q;
  logic       bank_s1_q;
  logic [7:0] b_addr_s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_s1_q <= 1'b0;
      shift_s1_q <= 1'b0;
      last_s1_q  <= 1'b0;
    end else begin
      group_s1_q <= (read_q != '0) && !cancel;
      shift_s1_q <= shift_s0_q;
      last_s1_q  <= last_s0_q && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q != '0) begin
      bank_s1_q   <= read_q[1];
      b_addr_s1_q <= b_addr_s0_q;
    end
  end

  assign slot_group = group_s1_q;
  assign slot_shift = shift_s1_q;
  assign slot_bank  = bank_s1_q;
  assign b_release  = group_s1_q && last_s1_q;

  // STAGE 2: B BANKS READ
  logic       b_read_q;
  logic [7:0] b_read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_read_q <= 1'b0;
    end else begin
      b_read_q <= group_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (group_s1_q) begin
      b_read_addr_q <= b_addr_s1_q;
    end
  end

  assign b_read      = b_read_q;
  assign b_read_addr = b_read_addr_q;

  // STAGES 3 TO THE ACCUMULATOR EDGE
  // Slots in flight until the accumulator edge. A shift in the last stage
  // reaches the accumulators at the coming edge, where the drain takes the
  // tiles' east words. The 1.2 GHz grade adds the addend stage.
`ifdef MXU_GRADE_1G2
  localparam int LAST_STAGE = 7;
`else
  localparam int LAST_STAGE = 6;
`endif

  logic [LAST_STAGE:3] group_pipe_q;
  logic [LAST_STAGE:2] shift_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pipe_q <= '0;
      shift_pipe_q <= '0;
    end else begin
      group_pipe_q <= {group_pipe_q[LAST_STAGE-1:3], b_read_q};
      shift_pipe_q <= {shift_pipe_q[LAST_STAGE-1:2], shift_s1_q};
    end
  end

  assign capture = shift_pipe_q[LAST_STAGE];
  assign busy = active_q || (read_q != '0) || shift_s0_q || group_s1_q || shift_s1_q || b_read_q
             || (group_pipe_q != '0) || (shift_pipe_q != '0);

  // GROUPS
  logic [31:0] groups_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_q <= '0;
    end else if (group_s1_q) begin
      groups_q <= groups_q + 1'b1;
    end
  end

  assign groups = groups_q;

  // ASSERTIONS
  a_one_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(group_s1_q && shift_s1_q));
  a_early_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !early_q || (index_q == 9'd1));

endmodule
