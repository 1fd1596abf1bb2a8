// Drain path: collects the tiles' east words into beats and buffers them for the drain port.
module mxu_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            capture,
  input  logic [7:0][15:0] dr_words,
  input  logic            shift_issue,
  output logic            shift_room,
  output logic            dr_valid,
  input  logic            dr_ready,
  output logic [127:0]    dr_data,
  output logic            busy
);

  // CREDIT LOOP
  // With dr_ready high a shift's credit returns LOOP cycles after the shift
  // was decided. The loop runs to the accumulator edge, where the east words
  // are captured, and three cycles on through the pair, the output register
  // and the credit count. One credit for each cycle of the loop keeps the
  // shifts back to back, and the output register and the pair entries hold
  // at least as many beats.
`ifdef MXU_GRADE_1G2
  localparam int CAPTURE_CYCLES = 9;   // shift decision to the capture edge
`else
  localparam int CAPTURE_CYCLES = 8;
`endif
  localparam int LOOP = CAPTURE_CYCLES + 3;
  localparam int PAIRS = LOOP / 2;
  localparam int BEATS = 2 * PAIRS;
  localparam logic [3:0] CREDITS = 4'(LOOP);

  // CAPTURE
  logic             capture_clk;
  logic [7:0][15:0] words_q;
  logic             captured_q;
  logic             captured_high_q;
  logic             phase_q;       // the next capture is a high half

  mxu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    words_q <= dr_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_q      <= 1'b0;
      captured_high_q <= 1'b0;
      phase_q         <= 1'b0;
    end else begin
      captured_q      <= capture;
      captured_high_q <= capture && phase_q;
      phase_q         <= phase_q ^ capture;
    end
  end

  // LOW HALVES
  logic             low_clk;
  logic [7:0][15:0] low_q;

  mxu_clock_gate u_low_gate (
    .clk       (clk),
    .enable    ((captured_q && !captured_high_q) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= words_q;
  end

  // PAIR OF BEATS
  // Rows 0 to 3 form the first beat and rows 4 to 7 the second.
  logic             push;
  logic [1:0][127:0] pair;

  assign push = captured_q && captured_high_q;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      pair[row / 4][32 * (row % 4) +: 32] = {words_q[row], low_q[row]};
    end
  end

  // BUFFER
  // One-hot pointers over the pair entries.
  logic [PAIRS-1:0]             write_q;
  logic [PAIRS-1:0]             read_q;
  logic                         read_half_q;
  logic [3:0]                   count_q;
  logic                         valid_q;
  logic                         load_out;
  logic [PAIRS-1:0][1:0][127:0] entries;
  logic [127:0]                 head;
  logic [127:0]                 out_beat;

  always_comb begin
    head = '0;
    for (int e = 0; e < PAIRS; e++) begin
      head = head | (read_q[e] ? entries[e][read_half_q] : '0);
    end
  end

  assign load_out = (!valid_q || dr_ready) && ((count_q != '0) || push);
  assign out_beat = (count_q == '0) ? pair[0] : head;

  for (genvar e = 0; e < PAIRS; e++) begin : g_entry
    logic              entry_clk;
    logic [1:0][127:0] entry_q;

    mxu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push && write_q[e]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pair;
    end

    assign entries[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q     <= PAIRS'(1);
      read_q      <= PAIRS'(1);
      read_half_q <= 1'b0;
      count_q     <= '0;
      valid_q     <= 1'b0;
    end else begin
      count_q <= count_q + (push ? 4'd2 : 4'd0) - 4'(load_out);
      valid_q <= load_out || (valid_q && !dr_ready);
      if (push) begin
        write_q <= {write_q[PAIRS-2:0], write_q[PAIRS-1]};
      end
      if (load_out) begin
        read_half_q <= !read_half_q;
        if (read_half_q) begin
          read_q <= {read_q[PAIRS-2:0], read_q[PAIRS-1]};
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic         out_clk;
  logic [127:0] out_q;

  mxu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_beat;
  end

  assign dr_valid = valid_q && rst_n;
  assign dr_data  = out_q;
  assign busy     = valid_q || (count_q != '0);

  // CREDITS
  logic [3:0] credit_q;

`ifdef MXU_GRADE_1G2
  // dr_ready arrives 400 ps into a cycle of 833 ps, so it picks one of two
  // counts prepared without it instead of entering the sum.
  logic [3:0] credit_kept;
  logic [3:0] credit_returned;

  assign credit_kept     = credit_q - 4'(shift_issue);
  assign credit_returned = credit_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else if (dr_valid && dr_ready) begin
      credit_q <= credit_returned;
    end else begin
      credit_q <= credit_kept;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q - 4'(shift_issue) + 4'(dr_valid && dr_ready);
    end
  end
`endif

  assign shift_room = (credit_q != '0);

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push || ((count_q + 4'd2 - 4'(load_out)) <= 4'(BEATS)));
  a_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q <= CREDITS);
  a_credit_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !shift_issue || shift_room);

  // The credits run out only behind a beat that dr_ready held back, so with
  // dr_ready high a drain never waits for a credit.
  a_credit_loop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (credit_q == '0) |-> $past(dr_valid && !dr_ready));

endmodule
